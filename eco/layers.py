#!/usr/bin/env python3
"""Layers of the top's GDS that differ between two layouts"""

import argparse
import re
import sys
import tomllib
from collections import Counter

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M\d+|V\d+)(\.\w+)?$")


def layer_names(lyt):
    text = open(lyt).read()
    names = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    return names


def shape_key(shape, transformation=None):
    if shape.is_text():
        text = shape.text if transformation is None else shape.text.transformed(transformation)
        return ("text", text.string, text.x, text.y)
    polygon = shape.polygon
    if polygon is None:
        return ("other", str(shape))
    if transformation is not None:
        polygon = polygon.transformed(transformation)
    return ("polygon", str(polygon))


def is_wiring_cell(layout, cell, names):
    """A leaf cell with metal or via shapes only: a via of the router"""
    if cell.child_cells() > 0:
        return False
    found = False
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        if not METAL_OR_VIA.match(names.get((info.layer, info.datatype), "")):
            return False
        found = True
    return found


def describe(layout, top_name, names):
    """The top's wiring by layer, and every other cell's content"""
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"layers: no cell {top_name}")
    wiring_cells = {cell.cell_index() for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and is_wiring_cell(layout, cell, names)}

    def name_of(index):
        info = layout.get_info(index)
        return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    wiring = {}
    for index in layout.layer_indexes():
        keys = Counter(shape_key(shape) for shape in top.shapes(index).each())
        if keys:
            wiring.setdefault(name_of(index), Counter()).update(keys)
    placed = Counter()
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if instance.cell_index in wiring_cells:
            for index in layout.layer_indexes():
                shapes = child.shapes(index)
                if shapes.is_empty():
                    continue
                for each in instance.cell_inst.each_cplx_trans():
                    keys = Counter(shape_key(shape, each) for shape in shapes.each())
                    wiring.setdefault(name_of(index), Counter()).update(keys)
        else:
            for each in instance.cell_inst.each_cplx_trans():
                placed[(child.name, str(each))] += 1

    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.cell_index() in wiring_cells:
            continue
        content = {}
        for index in layout.layer_indexes():
            keys = Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                content[name_of(index)] = keys
        children = Counter((layout.cell(i.cell_index).name, str(t)) for i in cell.each_inst()
                           for t in i.cell_inst.each_cplx_trans())
        cells[cell.name] = (content, children)
    return wiring, placed, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the released GDS")
    parser.add_argument("--after", required=True, help="the changed GDS")
    parser.add_argument("--top", default="merlin_oit")
    parser.add_argument("--lyt", required=True, help="the platform's technology, for the layer names")
    parser.add_argument("--expected", required=True, help="sign-off configuration whose [frozen] layers are kept")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = layer_names(options.lyt)
    if not names:
        sys.exit(f"layers: no layer map in {options.lyt}")
    views = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        views.append(describe(layout, options.top, names))
        print(f"layers: read {path}")
    (wiring_before, placed_before, cells_before), (wiring_after, placed_after, cells_after) = views

    problems = []
    changed = {}
    for layer in sorted(set(wiring_before) | set(wiring_after)):
        before = wiring_before.get(layer, Counter())
        after = wiring_after.get(layer, Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        if removed or added:
            changed[layer] = (removed, added)
    if placed_before != placed_after:
        moved = (placed_before - placed_after) + (placed_after - placed_before)
        problems.append(f"{sum(moved.values())} placed cells differ, such as {sorted(moved)[:3]}")
    for name in sorted(set(cells_before) | set(cells_after)):
        if cells_before.get(name) != cells_after.get(name):
            problems.append(f"cell {name} differs")

    base = [layer for layer in changed if not METAL_OR_VIA.match(layer)]
    if base:
        problems.append(f"base layers differ: {' '.join(base)}")

    # Masks: a layer's pin and label datatypes go with its drawing. The
    # frozen table names the metal and via layers that must stay as they
    # are, which must be exactly those that did not change.
    masks = sorted({layer.split(".")[0] for layer in changed}, key=lambda name: (name[0], int(name[1:])))
    wiring_layers = {f"M{level}" for level in range(1, 10)} | {f"V{level}" for level in range(1, 10)}
    frozen = tomllib.load(open(options.expected, "rb")).get("frozen", {})
    kept = frozen.get("layers")
    if kept is None:
        problems.append(f"{options.expected} has no [frozen] layers")
    else:
        both = sorted(set(kept) & set(masks))
        if both:
            problems.append(f"{options.expected} keeps {' '.join(both)}, which changed")
        named = sorted(wiring_layers - set(kept) - set(masks))
        if named:
            problems.append(f"{options.expected} does not keep {' '.join(named)}, which did not change")

    with open(options.out, "w") as report:
        report.write(f"# Generated by eco/layers.py from {options.before} and {options.after}; do not edit\n")
        report.write("# layer, shapes removed, shapes added\n")
        for layer, (removed, added) in changed.items():
            report.write(f"{layer} {removed} {added}\n")
        report.write(f"masks {' '.join(masks)}\n")
        report.write(f"kept {' '.join(sorted(kept or []))}\n")
    for layer, (removed, added) in changed.items():
        print(f"layers: {layer}: {removed} shapes removed, {added} added")
    print(f"layers: masks to remake: {' '.join(masks) if masks else 'none'}")
    for problem in problems:
        print(f"layers: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print("layers: PASS, metal and via layers only, and the frozen table keeps every other one")


if __name__ == "__main__":
    main()
