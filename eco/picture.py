#!/usr/bin/env python3
"""Picture of a metal-only change"""

import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layers import is_wiring_cell, layer_names

METALS = [f"M{level}" for level in range(1, 7)]
METAL_COLOURS = {
    "M1": "#c4cfdd",
    "M2": "#d5cbe0",
    "M3": "#c6dccb",
    "M4": "#e3dbc2",
    "M5": "#e2c8c3",
    "M6": "#c3dbe1",
}
ADDED_COLOUR = "#ff3c00"
REMOVED_COLOUR = "#0050e0"
CELL_COLOUR = "#b8b8b8"
MACRO_COLOUR = "#a0a0a0"
FRAME_COLOUR = "#909090"
TEXT_COLOUR = "#202020"

# Layers of the picture's own layout
CELLS = db.LayerInfo(100, 0, "cells")
ADDED = db.LayerInfo(1000, 0, "added")
REMOVED = db.LayerInfo(1001, 0, "removed")
TEXT = db.LayerInfo(1002, 0, "text")
FRAME = db.LayerInfo(1003, 0, "frame")
MACROS = db.LayerInfo(1004, 0, "macros")

# The view's font at size 2 takes about 11 pixels a character, by which the
# legend is spaced
FONT_SIZE = 2
CHARACTER = 11
BAND = 70


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_window(path, top_name, window, names, numbers, context=False, sizes=None):
    """The top's wiring in a window by metal, with the via cells flattened, and
    on request the outlines of the cells and macros"""
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"picture: no cell {top_name} in {path}")
    box = window.to_itype(layout.dbu)

    # Split the router's vias from the placed cells
    placed = [cell.cell_index() for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and not is_wiring_cell(layout, cell, names)]

    # Collect the wiring shapes that touch the window
    wiring = {}
    for metal in METALS:
        shapes = Counter()
        index = layout.find_layer(*numbers[metal])
        if index is not None:
            iterator = db.RecursiveShapeIterator(layout, top, index, box)
            iterator.unselect_cells(placed)
            while not iterator.at_end():
                polygon = iterator.shape().polygon
                if polygon is not None:
                    shapes[polygon.transformed(iterator.trans())] += 1
                iterator.next()
        wiring[metal] = shapes

    # Collect the outlines of the logic cells, without fill and taps
    cells = []
    index = layout.find_layer(*numbers["BOUNDARY"])
    if context and index is not None:
        logic = [cell for cell in placed if not layout.cell(cell).name.startswith(("FILLER", "TAPCELL", "DECAP"))]
        iterator = db.RecursiveShapeIterator(layout, top, index, box)
        iterator.unselect_all_cells()
        iterator.select_cells(logic)
        while not iterator.at_end():
            outline = iterator.shape().bbox().transformed(iterator.trans()) & box
            if not outline.empty():
                cells.append(outline)
            iterator.next()

    # Outline the black boxes, which are empty cells in the GDS
    macros = []
    for name, (width, height) in (sizes or {}).items() if context else []:
        macro = layout.cell(name)
        if macro is None or not macro.is_empty():
            continue
        outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        for parent in macro.each_parent_inst():
            if parent.parent_cell_index() != top.cell_index():
                continue
            for each in parent.child_inst().cell_inst.each_cplx_trans():
                placed_outline = outline.transformed(each)
                if placed_outline.overlaps(box):
                    macros.append((name, placed_outline & box))

    count = sum(sum(shapes.values()) for shapes in wiring.values())
    print(f"picture: read {path} in {time.time() - started:.0f} s, {count} wiring shapes in the window")
    return layout.dbu, wiring, cells, macros


def region_of(shapes):
    region = db.Region()
    for polygon in shapes.elements():
        region.insert(polygon)
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the released GDS")
    parser.add_argument("--after", required=True, help="the changed GDS")
    parser.add_argument("--top", default="merlin_oit")
    parser.add_argument("--lyt", required=True, help="the platform's technology, for the layer numbers")
    parser.add_argument("--window", type=float, nargs=4, default=[5, 125, 105, 182],
                        metavar=("X1", "Y1", "X2", "Y2"), help="corners of the area drawn, in um")
    parser.add_argument("--title", default="release 1.2 against 1.1")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=640)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files giving the sizes of black-box macros")
    parser.add_argument("--scratch", help="folder for the picture's own layout, kept for a closer look")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    started = time.time()

    names = layer_names(options.lyt)
    numbers = {name: key for key, name in names.items()}
    missing = [name for name in METALS + ["BOUNDARY"] if name not in numbers]
    if missing:
        sys.exit(f"picture: {options.lyt} does not map {' '.join(missing)}")
    x1, y1, x2, y2 = options.window
    window = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if window.width() <= 0 or window.height() <= 0:
        sys.exit("picture: the window is empty")
    area = f"x {window.left:g} to {window.right:g} um, y {window.bottom:g} to {window.top:g} um"
    print(f"picture: window {area}")

    sizes = macro_sizes(options.lef)
    dbu_before, before, _, _ = read_window(options.before, options.top, window, names, numbers)
    dbu, after, outlines, macros = read_window(options.after, options.top, window, names, numbers, True, sizes)
    if dbu_before != dbu:
        sys.exit(f"picture: the database units differ, {dbu_before} and {dbu} um")

    # Compare the shapes of each metal
    added = db.Region()
    removed = db.Region()
    for metal in METALS:
        new = after[metal] - before[metal]
        old = before[metal] - after[metal]
        added += region_of(new)
        removed += region_of(old)
        if new or old:
            print(f"picture: {metal}: {sum(old.values())} shapes removed, {sum(new.values())} added")
    count_added = added.count()
    count_removed = removed.count()
    if count_added == 0 and count_removed == 0:
        print("picture: the wiring is the same in the window")

    # Fit the window below a band for the title and legend
    scale = min((options.width - 20) / window.width(), (options.height - BAND - 10) / window.height())
    pixel = 1 / scale
    view_width = options.width * pixel
    view_height = options.height * pixel
    left = window.center().x - view_width / 2
    top = window.top + BAND * pixel
    target = db.DBox(left, top - view_height, left + view_width, top)

    # Draw the after wiring, the cells and the differences, clipped to the window
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(options.top)
    clip = db.Region(window.to_itype(dbu))
    for metal in METALS:
        cell.shapes(picture.layer(db.LayerInfo(*numbers[metal], metal))).insert(region_of(after[metal]) & clip)
    for outline in outlines:
        cell.shapes(picture.layer(CELLS)).insert(outline)
    for _, outline in macros:
        cell.shapes(picture.layer(MACROS)).insert(outline)
    cell.shapes(picture.layer(REMOVED)).insert(removed & clip)
    cell.shapes(picture.layer(ADDED)).insert(added & clip)
    cell.shapes(picture.layer(FRAME)).insert(window.to_itype(dbu))

    # Write the title and the legend in the band
    texts = cell.shapes(picture.layer(TEXT))
    title_y = window.top + (BAND - 30) * pixel
    legend_y = window.top + (BAND - 58) * pixel
    texts.insert(db.DText(f"{options.top} {options.title}, M1 to M6, {area}", db.DTrans(window.left, title_y)))
    sample = 28 * pixel
    swatch_bottom = legend_y + 7 * pixel
    swatch_top = legend_y + 15 * pixel
    middle = legend_y + 11 * pixel
    entries = [
        (ADDED, f"added, {count_added} shapes"),
        (REMOVED, f"removed, {count_removed} shapes"),
        (None, "unchanged wiring"),
        (CELLS, "cells"),
    ]
    position = window.left
    for layer, words in entries:
        if layer is None:
            step = sample / len(METALS)
            for number, metal in enumerate(METALS):
                swatch = db.DBox(position + number * step, swatch_bottom, position + (number + 1) * step, swatch_top)
                cell.shapes(picture.layer(db.LayerInfo(*numbers[metal], metal))).insert(swatch)
        elif layer in (ADDED, REMOVED):
            cell.shapes(picture.layer(layer)).insert(db.DBox(position, middle, position + sample, middle + pixel / 4))
        else:
            cell.shapes(picture.layer(layer)).insert(db.DBox(position, swatch_bottom, position + sample, swatch_top))
        position += sample + 6 * pixel
        texts.insert(db.DText(words, db.DTrans(position, legend_y)))
        position += (len(words) * CHARACTER + 16) * pixel

    # Name the macros that have room for it
    for name, outline in macros:
        width = len(name) * CHARACTER * pixel
        if outline.width() * dbu > width + 8 * pixel and outline.height() * dbu > 30 * pixel:
            centre = outline.to_dtype(dbu).center()
            texts.insert(db.DText(name, db.DTrans(centre.x - width / 2, centre.y - 11 * pixel)))

    # Keep the picture's layout for a closer look
    if options.scratch:
        Path(options.scratch).mkdir(parents=True, exist_ok=True)
        scratch = Path(options.scratch) / f"{Path(options.out).stem}.gds"
        picture.write(str(scratch))
        print(f"picture: wrote {scratch}")

    # Set the view's style, one entry a layer in drawing order
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    dashed = view.add_line_style("long dashes", "******....")

    def show(layer, fill, frame, width=1, dither=0, line_style=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer.layer}/{layer.datatype}@1"
        node.name = layer.name
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.width = width
        node.dither_pattern = dither
        node.line_style = line_style
        view.insert_layer(view.end_layers(), node)

    for metal in METALS:
        show(db.LayerInfo(*numbers[metal], metal), METAL_COLOURS[metal], METAL_COLOURS[metal], width=0)
    show(CELLS, CELL_COLOUR, CELL_COLOUR, dither=1)
    show(MACROS, CELL_COLOUR, MACRO_COLOUR, dither=5)
    show(FRAME, FRAME_COLOUR, FRAME_COLOUR, dither=1)
    show(REMOVED, REMOVED_COLOUR, REMOVED_COLOUR, width=3, line_style=dashed)
    show(ADDED, ADDED_COLOUR, ADDED_COLOUR, width=3)
    show(TEXT, TEXT_COLOUR, TEXT_COLOUR)

    # Render twice oversampled, with line widths and the font kept at screen size
    output = Path(options.out)
    output.unlink(missing_ok=True)
    view.save_image_with_options(str(output), options.width, options.height, 0, 2, 0, target, False)
    if not output.exists():
        sys.exit(f"picture: {output} was not written")
    print(f"picture: wrote {output}, {options.width} x {options.height} pixels, "
          f"{output.stat().st_size // 1024} kB, in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
