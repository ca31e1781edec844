#!/usr/bin/env python3
# Slice bus pins over the layer store macros of a top floorplan

import argparse
import re
import sys
from pathlib import Path

BUSES = ("fill_data", "evict_data")


def read_pins(lef, macro):
    # x range of each bus pin on the slice's own axes
    text = Path(lef).read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S)
    if not body:
        raise SystemExit(f"bus_crossings: no macro {macro} in {lef}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        name = match.group(1)
        if not name.startswith(BUSES):
            continue
        xs = [float(v) for rect in re.findall(r"RECT\s+([\d.\s-]+);", match.group(2)) for v in rect.split()[0::2]]
        pins[name] = (min(xs), max(xs))
    return float(size.group(1)), pins


def read_blocks(path):
    placed = []
    pattern = re.compile(r"place_macro -macro_name \{(\S+)\} -location \{([\d.]+) ([\d.]+)\} -orientation (\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.search(line)
        if match:
            placed.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--macro-width", type=float, default=16.72)
    args = parser.parse_args()

    width, pins = read_pins(args.slice_lef, "merlin_slice")
    placed = read_blocks(args.blocks)
    slices = [p for p in placed if p[0].startswith("u_slice")]
    macros = [p for p in placed if "u_macro" in p[0]]
    if len(slices) != 8 or len(macros) != 8 or len(pins) != 512:
        print(f"bus_crossings: found {len(slices)} slices, {len(macros)} macros and {len(pins)} bus pins, "
              "expected 8, 8 and 512")
        return 2
    spans = [(x, x + args.macro_width) for _, x, _, _ in macros]

    # Count the bus pins that face a macro and must go round or over it
    total = 0
    print(f"bus_crossings: {args.blocks}")
    for name, x0, _, orient in slices:
        over = 0
        for low, high in pins.values():
            centre = (low + high) / 2
            top_x = x0 + (width - centre if orient in ("MY", "R180") else centre)
            if any(a <= top_x <= b for a, b in spans):
                over += 1
        total += over
        print(f"bus_crossings: {name:9s} {orient:5s} {over:4d} of {len(pins)} bus pins over a macro")
    print(f"bus_crossings: {total} of {8 * len(pins)} slice bus pins over a macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
