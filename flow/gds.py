#!/usr/bin/env python3
# GDS merge of one level

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader settings from the platform's technology.
    # Its LEF paths count from the DEF's folder, so the LEFs are given whole.
    technology = db.Technology()
    technology.load(str(Path(args.lyt).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    # Read the routed DEF, with every cell as an empty placeholder
    layout = db.Layout()
    layout.read(str(Path(args.def_file).resolve()), options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: no cell {args.top} in {args.def_file}")
        return 1
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Fill the placeholders from the cells' own GDS, in place
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(str(Path(path).resolve()), merge)
        print(f"gds: merged {path}")

    # Drop the library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        if layout.is_valid_cell_index(cell_index):
            layout.delete_cell(cell_index)

    # Stop on any used cell that is still empty, but for the black boxes
    empty = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not any(re.fullmatch(pattern, cell.name) for pattern in args.black_box):
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1
    for pattern in args.black_box:
        boxes = [layout.cell(index).name for index in top.called_cells()
                 if re.fullmatch(pattern, layout.cell(index).name) and layout.cell(index).is_empty()]
        if boxes:
            print(f"gds: {' '.join(sorted(set(boxes)))} left as black boxes")

    # Draw every pin shape on its metal too, so that wires from the level
    # above join it in metal and not only on the pin datatype.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        metal = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(layer_index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes drawn on their metal")

    # Write with zero time stamps. The writer stamps the library and every
    # structure with the current time by default, so that two writes of one
    # database would differ.
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(str(Path(args.out).resolve()), save)
    print(f"gds: wrote {args.out}, {len(list(layout.each_cell()))} cells, "
          f"{Path(args.out).stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
