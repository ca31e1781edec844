#!/usr/bin/env python3
# Bump map of the block

import argparse
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")

COLORS = {
    "background": (255, 255, 255),
    "outline": (0, 0, 0),
    "slice": (214, 214, 214),
    "macro": (150, 150, 150),
    "VDD": (200, 30, 30),
    "VSS": (30, 60, 200),
}


def read_sizes(paths):
    """Return the size in um of each macro of some LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            if match := MACRO.match(line):
                name = match.group(1)
            elif (match := SIZE.match(line)) and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_layout(path, sizes):
    """Return the die and the boxes of the sized instances of a DEF, in um."""
    scale = None
    die = None
    boxes = []
    with open(path) as layout:
        for line in layout:
            if match := UNITS.match(line):
                scale = float(match.group(1))
            elif match := DIE.match(line):
                die = tuple(int(value) / scale for value in match.groups())
            elif line.startswith("END COMPONENTS"):
                break
            elif (match := COMPONENT.match(line)) and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
                boxes.append((match.group(2), (x, y, x + width, y + height)))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, boxes


def find_pad_size(path):
    """Return the last BUMP_SIZE that a settings file sets, itself or in a
    file that it sources beside it, or None."""
    size = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["set", "BUMP_SIZE"]:
            size = float(fields[2])
        elif match := SOURCE.match(line):
            sourced = find_pad_size(Path(path).parent / match.group(1))
            if sourced is not None:
                size = sourced
    return size


def read_pad_size(path):
    """Return BUMP_SIZE from a settings file."""
    size = find_pad_size(path)
    if size is None:
        raise ValueError(f"{path}: no BUMP_SIZE")
    return size


def write_png(path, width, height, pixels, comment):
    """Write RGB rows as a PNG with a text chunk."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw(die, boxes, bumps, pad, scale):
    """Return the pixel rows of the map, north up."""
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    rows = [bytearray(COLORS["background"] * width) for _ in range(height)]

    def fill(box, color, outline=None):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = rows[height - 1 - y]
            for x in range(x0, x1 + 1):
                edge = outline and (x in (x0, x1) or y in (y0, y1))
                row[3 * x:3 * x + 3] = bytes(outline if edge else color)

    fill(die, COLORS["background"], COLORS["outline"])
    for kind, box in boxes:
        fill(box, COLORS["macro" if kind.startswith("fakeram") else "slice"], COLORS["outline"])
    for net, x, y in bumps:
        fill((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), COLORS[net])
    return width, height, rows


def main():
    parser = argparse.ArgumentParser(description="table and picture of the block's supply bumps")
    parser.add_argument("--bumps", required=True, help="feed points of the drop analysis (TOML)")
    parser.add_argument("--floorplan", required=True, help="bumps that the floorplan of the last build placed (TOML)")
    parser.add_argument("--settings", required=True, help="back-end settings holding BUMP_SIZE")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the slice and the macros")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels for each um")
    parser.add_argument("--command", default="make handoff", help="command named in the marks")
    parser.add_argument("--renew", default="make bumps", help="command that renews the feed points")
    options = parser.parse_args()

    try:
        feeds = tomllib.loads(Path(options.bumps).read_text())["power"]["sources"]
        placed = tomllib.loads(Path(options.floorplan).read_text())["sources"]
        pad = read_pad_size(options.settings)
        die, boxes = read_layout(options.layout, read_sizes(options.lef))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"bumps: FAIL, cannot read the inputs: {error}")
        return 2

    # The drop analysis must have been fed at the bumps of this floorplan
    if placed != feeds:
        print(f"bumps: FAIL, {options.bumps} differs from the floorplan's {options.floorplan}; run {options.renew}")
        return 1

    # List the bumps, VDD first, each by its place on the array
    bumps = []
    layers = {}
    for net in ("VDD", "VSS"):
        points = feeds.get(net, [])
        if not points:
            print(f"bumps: FAIL, no {net} bump in {options.bumps}")
            return 2
        for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
            bumps.append((net, float(x), float(y)))
            layers[(net, float(x), float(y))] = layer
    print(f"bumps: {sum(1 for bump in bumps if bump[0] == 'VDD')} VDD and "
          f"{sum(1 for bump in bumps if bump[0] == 'VSS')} VSS bumps, pads {pad:g} um, "
          f"{len(boxes)} slices and macros drawn")

    # Give each pad's overhang past the outline, which the chip's bump plan must allow for
    with open(options.csv, "w") as out:
        out.write(f"# Generated by {options.command} from {options.bumps} and {options.settings}; do not edit\n")
        out.write("net,x_um,y_um,layer,pad_um,overhang_um\n")
        for net, x, y in bumps:
            overhang = max(die[0] - (x - pad / 2), die[1] - (y - pad / 2), x + pad / 2 - die[2],
                           y + pad / 2 - die[3], 0.0)
            if overhang > 0.0:
                print(f"bumps: {net} pad at ({x:.3f}, {y:.3f}) reaches {overhang:.3f} um past the outline")
            out.write(f"{net},{x:.3f},{y:.3f},{layers[(net, x, y)]},{pad:.3f},{overhang:.3f}\n")

    width, height, rows = draw(die, boxes, bumps, pad, options.scale)
    write_png(options.png, width, height, rows,
              f"Generated by {options.command} from {options.bumps} and {options.layout}; VDD red, VSS blue")
    print(f"bumps: wrote {options.csv} and {options.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
