#!/usr/bin/env python3
"""Spacing between the cuts of one via layer, measured over a whole GDS.

Each cut layer of the routing, V2 to V9, is flattened from the top cell
down, its touching shapes merged, and every pair of shapes is measured: the
gap is the Euclidean distance between them, so an end-to-end gap between
two short edges, a side-to-side gap and a corner gap are all measured
alike. The bars are the kit's spacing rules as the flow's layout deck
states them. V4 to V9 have one bar for every pair. V2 and V3 have two:
18 nm where the cuts face each other (their projections overlap), and
23 nm corner to corner, the smaller of the kit's two corner rules (23 nm
with end caps of the metal above, 30 nm without), because this check does
not read the metal; a corner pair between 23 and 30 nm without end caps is
therefore not found here. V0 and V1 lie within the cells and are left out.
Every pair closer than its bar is a miss, with its gap and place. A merged
shape that is not a rectangle (cuts that overlap in part) is a miss of its
own, because the layer's cuts are rectangles.

The whole die is read: no window is sampled.

Exit 0: every pair meets its rule. Exit 1: a miss. Exit 2: the check could
not run (no GDS, no top cell, a layer that is named but not a cut layer).
"""

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

# Layer: (GDS layer, datatype, spacing in nm of cuts that face each other,
# spacing in nm corner to corner)
RULES = {
    "V2": (25, 0, 18.0, 23.0),
    "V3": (35, 0, 18.0, 23.0),
    "V4": (45, 0, 33.0, 33.0),
    "V5": (55, 0, 33.0, 33.0),
    "V6": (65, 0, 45.0, 45.0),
    "V7": (75, 0, 45.0, 45.0),
    "V8": (85, 0, 57.0, 57.0),
    "V9": (95, 0, 57.0, 57.0),
}

# Buckets for the neighbour search, in nm: larger than the longest cut bar
# of the kit (544 nm) plus the largest rule
BUCKET_NM = 1000.0


def shapes(layout, top, gds_layer, datatype):
    """Merged shapes of one layer, flat, as polygons in database units."""
    import klayout.db as db

    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        return []
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return list(region.each())


def box_gap(a, b):
    """Euclidean gap between two boxes (left, bottom, right, top), 0 if they touch."""
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def measure(boxes, limit):
    """Pairs of boxes closer than limit (same units): [(gap, i, j)]."""
    buckets = defaultdict(list)
    keys = np.floor(boxes[:, :2] / BUCKET_NM).astype(np.int64)
    for index, (kx, ky) in enumerate(keys):
        buckets[(int(kx), int(ky))].append(index)
    arrays = {key: np.array(value) for key, value in buckets.items()}
    found = []
    # Each unordered pair of neighbouring buckets once: itself, right, and
    # the three above
    offsets = ((0, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
    for (kx, ky), members in arrays.items():
        for ox, oy in offsets:
            other = arrays.get((kx + ox, ky + oy))
            if other is None:
                continue
            a = boxes[members][:, None, :]
            b = boxes[other][None, :, :]
            dx = np.maximum(0.0, np.maximum(b[..., 0] - a[..., 2], a[..., 0] - b[..., 2]))
            dy = np.maximum(0.0, np.maximum(b[..., 1] - a[..., 3], a[..., 1] - b[..., 3]))
            gap = np.hypot(dx, dy)
            close = gap < limit
            if (ox, oy) == (0, 0):
                close &= np.triu(np.ones(close.shape, dtype=bool), k=1)
            for i, j in zip(*np.nonzero(close)):
                found.append((float(gap[i, j]), int(members[i]), int(other[j])))
    return found


def check(path, layers, limit_count):
    import klayout.db as db

    if not path.is_file():
        print(f"CUTS ERROR: no GDS {path}")
        return 2, []
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"CUTS ERROR: {path} has {len(tops)} top cells, where one was expected")
        return 2, []
    top = tops[0]
    nm = layout.dbu * 1000.0
    misses = []
    for name in layers:
        gds_layer, datatype, facing_nm, corner_nm = RULES[name]
        polygons = shapes(layout, top, gds_layer, datatype)
        boxes = []
        for polygon in polygons:
            box = polygon.bbox()
            if not polygon.is_box():
                centre = ((box.left + box.right) / 2 * nm / 1000, (box.bottom + box.top) / 2 * nm / 1000)
                misses.append((name, "shape", 0.0, centre, "merged cut is not a rectangle (cuts overlap in part)"))
            boxes.append((box.left * nm, box.bottom * nm, box.right * nm, box.top * nm))
        near = measure(np.array(boxes, dtype=float).reshape(-1, 4), max(facing_nm, corner_nm)) if boxes else []
        pairs = []
        for gap, i, j in sorted(near):
            a, b = boxes[i], boxes[j]
            facing, text = describe(a, b)
            rule_nm = facing_nm if facing else corner_nm
            if gap >= rule_nm:
                continue
            pairs.append((i, j))
            centre = ((max(a[0], b[0]) + min(a[2], b[2])) / 2000, (max(a[1], b[1]) + min(a[3], b[3])) / 2000)
            misses.append((name, "space", gap, centre, f"{text}, rule {rule_nm:g} nm"))
        bars = f"{facing_nm:g} nm" if facing_nm == corner_nm else f"{facing_nm:g} nm facing, {corner_nm:g} nm at corners"
        print(f"CUTS {path.name} {name}: {len(boxes)} cuts, {len(pairs)} pairs under {bars}")
    for name, kind, gap, (x, y), text in misses[:limit_count]:
        figure = f"{gap:.1f} nm" if kind == "space" else "overlap"
        print(f"CUTS MISS {path.name} {name}.{kind} {figure} at ({x:.3f}, {y:.3f}) um: {text}")
    if len(misses) > limit_count:
        print(f"CUTS MISS {path.name}: {len(misses) - limit_count} more not printed")
    return (1 if misses else 0), misses


def describe(a, b):
    """Whether edges face across the gap, and which."""
    overlap_x = min(a[2], b[2]) - max(a[0], b[0])
    overlap_y = min(a[3], b[3]) - max(a[1], b[1])
    if overlap_x > 0:
        return True, f"horizontal edges facing over {overlap_x:.0f} nm"
    if overlap_y > 0:
        return True, f"vertical edges facing over {overlap_y:.0f} nm"
    return False, "corner to corner"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="+", help="GDS files, each read whole")
    parser.add_argument("--layers", default=",".join(RULES), help="cut layers to measure (default: %(default)s)")
    parser.add_argument("--tsv", help="every miss, one row each")
    parser.add_argument("--print", type=int, default=20, dest="limit", help="misses printed per file")
    options = parser.parse_args()
    layers = [name.strip() for name in options.layers.split(",") if name.strip()]
    unknown = [name for name in layers if name not in RULES]
    if unknown or not layers:
        print(f"CUTS ERROR: no rule for the layers {', '.join(unknown) or '(none given)'}")
        return 2
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("CUTS ERROR: the klayout module is not found; run under the Python that has it")
        return 2
    status = 0
    rows = []
    for name in options.gds:
        code, misses = check(Path(name), layers, options.limit)
        status = max(status, code)
        rows += [(Path(name).name, *miss) for miss in misses]
    if options.tsv:
        lines = ["file\tlayer\tkind\tgap_nm\tx_um\ty_um\twhat"]
        lines += [f"{f}\t{layer}\t{kind}\t{gap:.1f}\t{x:.3f}\t{y:.3f}\t{text}" for f, layer, kind, gap, (x, y), text in rows]
        Path(options.tsv).write_text("\n".join(lines) + "\n")
    verdict = {0: "PASS", 1: "FAIL", 2: "ERROR"}[status]
    print(f"CUTS {verdict}: {len(rows)} misses in {len(options.gds)} files, layers {', '.join(layers)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
