#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(
    r"(?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
    r"|(?P<mark>\S)",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            yield match.group(match.lastgroup)


def read_instances(path, top):
    """Return the (cell, instance) pairs of module top, which must be flat."""
    text = open(path, encoding="utf-8", errors="replace").read()
    stream = list(tokens(text))
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        name = stream[position + 1].lstrip("\\")
        instances = modules.setdefault(name, [])
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in DECLARATIONS or word == "assign":
                position = stream.index(";", position) + 1
                continue
            cell = word.lstrip("\\")
            position += 1
            if stream[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(stream[position], 0)
                    position += 1
                    if depth == 0:
                        break
            instance = stream[position].lstrip("\\")
            instances.append((cell, instance))
            depth = 0
            while True:
                mark = stream[position]
                depth += {"(": 1, ")": -1}.get(mark, 0)
                position += 1
                if mark == ";" and depth == 0:
                    break
        position += 1
    if top not in modules:
        raise ValueError(f"no module {top} in {path} (found {', '.join(modules) or 'none'})")
    nested = sorted({cell for cell, _ in modules[top] if cell in modules})
    if nested:
        raise ValueError(f"not flat, instantiates {', '.join(nested)}")
    return modules[top]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level")
    parser.add_argument("netlists", nargs="+", metavar="TOP=NETLIST", help="level and its Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    options = parser.parse_args()

    failed = False
    broken = False
    for argument in options.netlists:
        top, separator, path = argument.partition("=")
        if not separator:
            print(f"vt_share: {argument} is not TOP=NETLIST")
            broken = True
            continue

        # Read the level
        print(f"vt_share: reading {top} from {path}")
        try:
            instances = read_instances(path, top)
        except (OSError, ValueError, IndexError) as error:
            print(f"vt_share: {top}: cannot read the netlist: {error}")
            broken = True
            continue

        # Count standard cells by Vt, leaving out macros and hardened blocks
        counts = Counter()
        left_out = Counter()
        for cell, _ in instances:
            match = STANDARD_CELL.search(cell)
            if not match:
                left_out[cell] += 1
            elif PHYSICAL_CELL.match(cell):
                left_out["physical cells"] += 1
            else:
                counts[VT_NAMES[match.group(1)]] += 1
        total = sum(counts.values())
        for cell, count in sorted(left_out.items()):
            print(f"vt_share: {top}: left out {count} x {cell}")
        if total == 0:
            print(f"vt_share: {top}: no standard cells found")
            broken = True
            continue

        # Judge the share
        share = 100.0 * counts["SLVT"] / total
        for vt in ("SLVT", "LVT", "RVT"):
            print(f"vt_share: {top}: {vt:4} {counts[vt]:7d} {100.0 * counts[vt] / total:5.1f}%")
        print(f"FIGURE slvt_share_pct {top} {share:.1f}")
        if share > options.limit:
            print(f"vt_share: {top}: FAIL, SLVT share {share:.1f}% is over {options.limit:g}%")
            failed = True
        else:
            print(f"vt_share: {top}: pass, SLVT share {share:.1f}% of {total} cells")

    if broken:
        print("vt_share: FAIL, a netlist could not be judged")
        return 2
    if failed:
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
