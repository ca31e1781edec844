#!/usr/bin/env python3
"""A small picture of one window of a GDS: M5, V5 and M6, and the cells'
outlines, to show cuts beside a block's pin.

Draws the window (in um) of the GDS's top cell with the metal and cut layers
named, each in a colour of its own, and the outlines of the cells one level
down, into a PNG.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layer name: (GDS layer, datatype, fill colour, dither pattern)
LAYERS = {
    "M4": (40, 0, 0x3060C0, 5),
    "M5": (50, 0, 0x2E8B57, 5),
    "V5": (55, 0, 0xD02020, 0),
    "M6": (60, 0, 0xB08020, 9),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layers", default="M5,V5,M6")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = [name.strip() for name in options.layers.split(",")]
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        print(f"cut_picture: no colour for {', '.join(unknown)}")
        return 2
    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    view.max_hier()
    view.clear_layers()

    # The outlines of the cells one level down (blocks and macros), drawn
    # as frames on a layer of the picture's own
    cellview = view.cellview(0)
    layout = cellview.layout()
    top = cellview.cell
    outline = layout.insert_layer(db.LayerInfo(10000, 0))
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).is_leaf() or instance.bbox().width() > 10 / layout.dbu:
            top.shapes(outline).insert(instance.bbox())
    properties = lay.LayerProperties()
    properties.source = "10000/0@1"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 2
    properties.name = "outline"
    view.insert_layer(view.end_layers(), properties)
    for name in names:
        layer, datatype, colour, dither = LAYERS[name]
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    x0, y0, x1, y1 = options.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(options.width * (y1 - y0) / (x1 - x0))
    view.save_image(options.out, options.width, height)
    print(f"cut_picture: {options.gds} window {x0} {y0} {x1} {y1} um into {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
