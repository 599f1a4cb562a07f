"""Pictures of a placed rxeq_slice for run records.

usage: picture.py DEF PNG [DENSITY_PNG]

PNG shows every cell as a box coloured by its unit, macros in grey with
their unit's outline, and the die outline in white. DENSITY_PNG shows the
cell density in 5 um bins: blue under 40%, green to 55%, yellow to 70%,
red above. The LEF sizes come from the ASAP7 platform.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_32x46.lef",
    "fakeram_32x46.lef",
    "fakeram7_256x32.lef",
)]

# Units in flow order, each with its colour
UNITS = [
    ("u_in_buffer", 0x4f81bd),
    ("u_fft", 0x9bbb59),
    ("u_cd_filter", 0xf79646),
    ("u_ifft", 0x8064a2),
    ("u_ffe", 0x4bacc6),
    ("u_dfe", 0xc0504d),
    ("u_snapshot", 0xd4a017),
    ("u_axi_slave", 0xff66cc),
    ("u_regs", 0xa5a5a5),
    ("u_occ", 0xffffff),
    ("other", 0x606060),
]


def lef_sizes():
    sizes = {}
    for path in LEFS:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def die_polygon(def_file):
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                return [db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
    sys.exit(f"{def_file} has no DIEAREA")


def unit_of(name):
    for unit, _ in UNITS:
        if name.startswith(unit):
            return unit
    return "other"


DENSITY_BIN = 5.0
DENSITY_LEVELS = [(0.40, 0x3050c0), (0.55, 0x30a040), (0.70, 0xe0c020), (9.99, 0xd02020)]


def save(picture, layer_colours, png_file):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell_name = "picture"
    for (layer, datatype), (fill, frame, dither, width) in layer_colours.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1000, 640)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    def_file, png_file = sys.argv[1:3]
    for path in [def_file] + LEFS:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    sizes = lef_sizes()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "name"
    placed = db.Layout()
    placed.read(def_file, options)

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    cell_layers = {unit: picture.layer(index, 0) for index, (unit, _) in enumerate(UNITS)}
    macro_layers = {unit: picture.layer(index, 1) for index, (unit, _) in enumerate(UNITS)}
    outline_layer = picture.layer(100, 0)

    occupied = {}
    macro_boxes = []
    for instance in placed.top_cell().each_inst():
        name = instance.property("name")
        master = instance.cell.name
        if name is None or master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        box = instance.dcplx_trans * db.DBox(0, 0, width, height)
        if master.startswith("fake"):
            top.shapes(macro_layers[unit_of(name)]).insert(box)
            macro_boxes.append(box)
            continue
        top.shapes(cell_layers[unit_of(name)]).insert(box)
        bin_key = (int(box.center().x // DENSITY_BIN), int(box.center().y // DENSITY_BIN))
        occupied[bin_key] = occupied.get(bin_key, 0.0) + box.area()
    die = db.DPolygon(die_polygon(def_file))
    top.shapes(outline_layer).insert(die)

    colours = {}
    for number, (unit, colour) in enumerate(UNITS):
        colours[(number, 0)] = (colour, colour, 0, 1)
        colours[(number, 1)] = (0x808080, colour, 2, 3)
    colours[(100, 0)] = (0x000000, 0xffffff, 1, 2)
    save(picture, colours, png_file)
    if len(sys.argv) == 3:
        return

    # Density over the free area of each bin inside the die
    density = db.Layout()
    density.dbu = 0.001
    top = density.create_cell("picture")
    level_layers = [density.layer(200 + index, 0) for index in range(len(DENSITY_LEVELS))]
    free_region = db.Region(die.to_itype(density.dbu)) - db.Region([box.to_itype(density.dbu) for box in macro_boxes])
    for (column, row), area in occupied.items():
        bin_box = db.DBox(column * DENSITY_BIN, row * DENSITY_BIN, (column + 1) * DENSITY_BIN, (row + 1) * DENSITY_BIN)
        free = (free_region & db.Region(bin_box.to_itype(density.dbu))).area() * density.dbu ** 2
        if free <= 0:
            continue
        ratio = area / free
        level = next(index for index, (limit, _) in enumerate(DENSITY_LEVELS) if ratio <= limit)
        top.shapes(level_layers[level]).insert(bin_box)
    top.shapes(density.layer(100, 0)).insert(die)
    for box in macro_boxes:
        top.shapes(density.layer(101, 0)).insert(box)
    colours = {(200 + index, 0): (colour, colour, 0, 1) for index, (_, colour) in enumerate(DENSITY_LEVELS)}
    colours[(100, 0)] = (0x000000, 0xffffff, 1, 2)
    colours[(101, 0)] = (0x808080, 0xffffff, 2, 1)
    save(density, colours, sys.argv[3])


if __name__ == "__main__":
    main()
