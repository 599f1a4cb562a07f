"""Picture of release 1.1's ECO for its run record.

usage: control_picture.py DEF CELLS NETS PNG

CELLS is the edit's list of added cells (control_cells.txt: name, master),
NETS the route's list of routed nets (control_rerouted.txt). The picture shows
release 1.0's cells in dark grey, macros in grey, the die outline in white,
the added cells in red (each with a 2 um frame, since they are smaller than a
pixel) and the wires of the routed nets in yellow.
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
ROUTING = re.compile(r"^M[1-9]$")


def plain(name):
    """A name without the escapes that the database and the DEF may add."""
    return name.replace("\\", "")


def names(path, column=0):
    with open(path) as text:
        found = [plain(line.split()[column]) for line in text if line.strip()]
    if not found:
        sys.exit(f"{path} lists nothing")
    return set(found)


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


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_file, cells_file, nets_file, png_file = sys.argv[1:]
    for path in [def_file, cells_file, nets_file] + LEFS:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    added = names(cells_file)
    routed = names(nets_file)
    sizes = lef_sizes()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "name"
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.top_cell()

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    old_layer = picture.layer(1, 0)
    macro_layer = picture.layer(2, 0)
    new_layer = picture.layer(3, 0)
    wire_layer = picture.layer(4, 0)
    outline_layer = picture.layer(100, 0)

    found_cells = set()
    for instance in top_cell.each_inst():
        name = instance.property("name")
        name = plain(name) if name is not None else None
        master = instance.cell.name
        if name is None or master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        box = instance.dcplx_trans * db.DBox(0, 0, width, height)
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
        elif name in added:
            top.shapes(new_layer).insert(box.enlarged(2.0, 2.0))
            found_cells.add(name)
        else:
            top.shapes(old_layer).insert(box)
    missing = added - found_cells
    if missing:
        sys.exit(f"added cells not in the DEF: {' '.join(sorted(missing))}")

    found_nets = set()
    for info in layout.layer_infos():
        if not ROUTING.match(info.name or ""):
            continue
        index = layout.layer(info)
        for shape in top_cell.shapes(index).each():
            net = shape.property("net")
            net = plain(net) if net is not None else None
            if net in routed and (shape.is_box() or shape.is_path() or shape.is_polygon()):
                top.shapes(wire_layer).insert(shape.dpolygon)
                found_nets.add(net)
    if not found_nets:
        sys.exit("no wire of a routed net found in the DEF")

    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = db.DPolygon([db.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
                top.shapes(outline_layer).insert(die)
                break
        else:
            sys.exit(f"{def_file} has no DIEAREA")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    cellview = view.create_layout(False)
    view.cellview(cellview).layout().assign(picture)
    view.cellview(cellview).cell_name = "picture"
    for (layer, fill, frame, dither, width) in ((1, 0x303030, 0x303030, 0, 1), (2, 0x606060, 0x909090, 2, 2),
                                                (4, 0xffe000, 0xffe000, 0, 2), (3, 0xff2020, 0xff2020, 0, 2),
                                                (100, 0x000000, 0xffffff, 1, 2)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/0@{cellview + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1000, 640)
    print(f"{len(found_cells)} added cells, wires of {len(found_nets)} of {len(routed)} routed nets drawn")


if __name__ == "__main__":
    main()
