"""Picture of the routed rxeq_slice's upper metals for run records.

usage: grid_picture.py GDS PNG

Draws M4 (the SRAMs' rails and signal wires) to M9 of the streamed block, each
layer in its own colour, with the SRAM outlines, so that the supply grid over
the macros can be seen against the routing.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and fill of each metal, lowest first
METALS = [
    ("M4", 40, 0x6a6a6a, "dotted"),
    ("M5", 50, 0x2e86c1, "solid"),
    ("M6", 60, 0x28b463, "solid"),
    ("M7", 70, 0xf1c40f, "solid"),
    ("M8", 80, 0xe67e22, "solid"),
    ("M9", 90, 0xc0392b, "solid"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds_file, png_file = sys.argv[1:]

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_file, True)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for name, number, colour, fill in METALS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill == "solid" else 5
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)

    # SRAM outlines from their cell boundaries
    top = layout.top_cell()
    outline = layout.layer(db.LayerInfo(1000, 0))
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            top.shapes(outline).insert(instance.bbox())
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.name = "SRAM"
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1200, 760)


if __name__ == "__main__":
    main()
