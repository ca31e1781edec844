#!/usr/bin/env python3
# Pin map of the block

import argparse
import re
import sys
from pathlib import Path

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGES = ("west", "east", "north", "south")


def unescape(name):
    return name.replace("\\", "")


def orient(box, orientation):
    """Turn a pin shape about its origin as DEF places it."""
    x0, y0, x1, y1 = box
    turned = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1), "W": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0), "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }
    return turned[orientation]


def read_pins(path):
    """Return the die and the signal pins of a DEF, in um."""
    scale = None
    die = None
    pins = []
    current = None
    with open(path) as layout:
        inside = False
        for line in layout:
            if not inside:
                if match := UNITS.match(line):
                    scale = float(match.group(1))
                elif match := DIE.match(line):
                    die = tuple(int(value) / scale for value in match.groups())
                elif line.startswith("PINS"):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            if match := PIN.match(line):
                current = {"name": unescape(match.group(1)), "special": "SPECIAL" in match.group(2),
                           "direction": None, "layer": None, "box": None}
                pins.append(current)
                line = match.group(2)
            if current is None:
                continue
            if match := DIRECTION.search(line):
                current["direction"] = match.group(1).lower()
            if (match := LAYER.search(line)) and current["layer"] is None:
                current["layer"] = match.group(1)
                current["box"] = tuple(int(value) for value in match.groups()[1:])
            if match := PLACE.search(line):
                current["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if die is None or scale is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    signals = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["layer"] is None or "place" not in pin:
            raise ValueError(f"{path}: pin {pin['name']} has no placed shape")
        x, y, orientation = pin["place"]
        box = orient(pin["box"], orientation)
        shape = [(x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale]
        signals.append(dict(pin, shape=shape))
    return die, signals


def edge_of(shape, die):
    """Return the edge nearest a pin and its place along that edge."""
    centre_x = (shape[0] + shape[2]) / 2
    centre_y = (shape[1] + shape[3]) / 2
    distances = {"west": shape[0] - die[0], "east": die[2] - shape[2], "south": shape[1] - die[1],
                 "north": die[3] - shape[3]}
    edge = min(distances, key=distances.get)
    return edge, (centre_y if edge in ("west", "east") else centre_x)


def runs_of(pins):
    """Join the bits of a bus that sit at an even step into one row each."""
    groups = {}
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault((base, pin["direction"], pin["layer"]), []).append((bit, pin["along"]))
    rows = []
    for (base, direction, layer), bits in groups.items():
        bits.sort(key=lambda item: (item[0] is None, item[0]))
        run = [bits[0]]
        for bit in bits[1:]:
            step = round(bit[1] - run[-1][1], 4)
            joined = (bit[0] is not None and run[-1][0] is not None and bit[0] == run[-1][0] + 1
                      and (len(run) == 1 or step == round(run[1][1] - run[0][1], 4)) and step != 0)
            if joined:
                run.append(bit)
            else:
                rows.append((base, direction, layer, run))
                run = [bit]
        rows.append((base, direction, layer, run))
    rows.sort(key=lambda row: min(row[3][0][1], row[3][-1][1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="pin map of each edge of a block, from its final DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True, help="reStructuredText page to include")
    parser.add_argument("--command", default="make handoff", help="command named in the mark")
    options = parser.parse_args()

    try:
        die, pins = read_pins(options.layout)
    except (OSError, ValueError) as error:
        print(f"pins: FAIL, {error}")
        return 2
    if not pins:
        print(f"pins: FAIL, no signal pin in {options.layout}")
        return 2
    for pin in pins:
        pin["edge"], pin["along"] = edge_of(pin["shape"], die)

    lines = [f".. Generated by {options.command} from {options.layout}; do not edit", ""]
    shapes = sorted({(pin["layer"], round(pin["shape"][2] - pin["shape"][0], 3),
                      round(pin["shape"][3] - pin["shape"][1], 3)) for pin in pins})
    described = ", ".join(f"{width:.3f} x {height:.3f} um on {layer}" for layer, width, height in shapes)
    lines += [f"The block has {len(pins)} signal pins, each a shape of {described} that touches the outline "
              f"of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are the pin centres, along the "
              "edge from the south-west corner (y on the west and east edges, x on the north and south "
              "edges). A row such as ``frag_color[0:31]`` has its first bit at the first position and each "
              "next bit one step further.", ""]
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        if not on_edge:
            lines += ["No signal pins.", ""]
            continue
        axis = "y" if edge in ("west", "east") else "x"
        lines += [f"{len(on_edge)} pins.", "", ".. list-table::", "   :header-rows: 1", "",
                  "   * - pins", "     - direction", "     - layer", f"     - first {axis} (um)",
                  f"     - last {axis} (um)", "     - step (um)"]
        for base, direction, layer, run in runs_of(on_edge):
            if run[0][0] is None:
                name = base
            elif len(run) == 1:
                name = f"{base}[{run[0][0]}]"
            else:
                name = f"{base}[{run[0][0]}:{run[-1][0]}]"
            step = f"{run[1][1] - run[0][1]:.3f}" if len(run) > 1 else ""
            lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {layer}", f"     - {run[0][1]:.3f}",
                      f"     - {run[-1][1]:.3f}", f"     - {step}".rstrip()]
        lines.append("")
    Path(options.out).write_text("\n".join(lines))
    counts = ", ".join(f"{sum(1 for pin in pins if pin['edge'] == edge)} {edge}" for edge in EDGES)
    print(f"pins: {len(pins)} signal pins ({counts}); wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
