#!/usr/bin/env python3
# Merlin-OIT outlines and block placement

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
DBU = 1000

# Track pitches and stock offsets (nm) of the layers that the slice's pins
# and the top's free M6 tracks use
M3_PITCH, M3_OFFSET = 36, 9
M5_PITCH = 48
M6_PITCH, M6_OFFSET = 64, 16
M4_PITCH, M4_OFFSET = 48, 12

SLICE_UTILIZATION = 0.56
SLICE_ASPECT = 1.5
SLICE_MARGIN_SITES = 15
SLICE_MARGIN_ROWS = 2

MACRO_MASTER = "fakeram_256x128"
SLICE_MASTER = "merlin_slice"
MACRO_PIN_OFFSET = 60  # centre of the lowest M4 pin above the macro's edge, nm

# Top floorplan options (um), which a level's settings may change
TOP_OPTIONS = {
    "channel": 6.0,
    "edge": 6.0,
    "band_below": 20.0,
    "band_above": 28.0,
    "bank_channel": 12.0,
    "pair_gap": 4.0,
    "bump_pitch": 50.0,
    "bump_size": 16.0,
    "pairs_under_columns": 0,
    "pair_inset": 0.0,
}


def nm(value):
    return int(round(value * DBU))


def um(value):
    return value / DBU


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    instances = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((match.group(1), name))
    return instances


def cell_area(netlist, sizes, classes):
    area = 0.0
    count = 0
    for master, _ in read_instances(netlist):
        if master in sizes and classes.get(master) == "CORE":
            width, height = sizes[master]
            area += width * height
            count += 1
    return area, count


def read_tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def slice_outline(area):
    target = area / SLICE_UTILIZATION
    margin_x = SLICE_MARGIN_SITES * SITE_WIDTH
    margin_y = SLICE_MARGIN_ROWS * ROW_HEIGHT
    best = None
    rows_guess = int(math.sqrt(target / SLICE_ASPECT) / ROW_HEIGHT)
    for rows in range(max(4, rows_guess - 20), rows_guess + 20):
        core_height = rows * ROW_HEIGHT
        die_height = core_height + 2 * margin_y
        for sites in range(1, 20000, 2):
            # An odd site count across the die keeps M3 symmetric.
            die_sites = sites + 2 * SLICE_MARGIN_SITES
            if die_sites % 2 == 0:
                continue
            core_width = sites * SITE_WIDTH
            if core_width * core_height < target * 0.97:
                continue
            die_width = core_width + 2 * margin_x
            aspect = die_width / die_height
            utilization = area / (core_width * core_height)
            if abs(utilization - SLICE_UTILIZATION) > 0.003:
                continue
            score = abs(aspect - SLICE_ASPECT)
            if best is None or score < best[0]:
                best = (score, rows, sites, utilization, aspect)
            if core_width * core_height > target * 1.03:
                break
    _, rows, sites, utilization, aspect = best
    die_width = nm(sites * SITE_WIDTH + 2 * margin_x)
    die_height = nm(rows * ROW_HEIGHT + 2 * margin_y)
    # Put M5 tracks at half the width, so mirrored copies keep them.
    m5_offset = (die_width // 2) % (M5_PITCH // 2)
    return {
        "rows": rows,
        "sites": sites,
        "utilization": utilization,
        "aspect": aspect,
        "die": (0, 0, die_width, die_height),
        "core": (nm(margin_x), nm(margin_y), die_width - nm(margin_x), die_height - nm(margin_y)),
        "m5_offset": m5_offset,
    }


def write_slice_outline(args):
    out = Path(args.out)
    if out.exists() and not args.force:
        print(f"floorplan: {out} is frozen, kept as it is")
        return 0
    sizes, classes = read_lef_sizes(args.lef)
    area, count = cell_area(args.netlist, sizes, classes)
    if count == 0:
        print(f"floorplan: no standard cells found in {args.netlist}")
        return 1
    outline = slice_outline(area)
    die = " ".join(f"{um(v):.3f}" for v in outline["die"])
    core = " ".join(f"{um(v):.3f}" for v in outline["core"])
    text = [
        f"# Generated by flow/floorplan.py from the first synthesis of merlin_slice ({Path(args.netlist).name}); frozen.",
        f"set SLICE_SYNTH_CELLS {count}",
        f"set SLICE_SYNTH_CELL_AREA {area:.3f}",
        f"set SLICE_UTILIZATION {outline['utilization']:.4f}",
        f"set SLICE_ASPECT {outline['aspect']:.4f}",
        f"set CORE_ROWS {outline['rows']}",
        f"set CORE_SITES {outline['sites']}",
        f"set DIE_AREA {{{die}}}",
        f"set CORE_AREA {{{core}}}",
        f"set SLICE_M5_OFFSET {um(outline['m5_offset']):.3f}",
        "",
    ]
    out.write_text("\n".join(text))
    print(f"floorplan: {count} cells, {area:.1f} um2; die {die}, core {core}")
    print(f"floorplan: utilization {outline['utilization'] * 100:.2f}%, aspect {outline['aspect']:.4f}; wrote {out}")
    return 0


def snap_up(value, step, remainder=0):
    return remainder + math.ceil((value - remainder) / step) * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def top_layout(args):
    slice_settings = read_tcl_settings(args.outline)
    slice_die = [nm(float(v)) for v in slice_settings["DIE_AREA"]]
    slice_width, slice_height = slice_die[2], slice_die[3]
    m5_offset = nm(float(slice_settings["SLICE_M5_OFFSET"][0]))
    sizes, _ = read_lef_sizes(args.lef)
    macro_width, macro_height = (nm(v) for v in sizes[MACRO_MASTER])

    channel = nm(args.channel)
    edge = nm(args.edge)
    band_below = nm(args.band_below)
    band_above = nm(args.band_above)
    bank_channel = nm(args.bank_channel)
    pair_gap = nm(args.pair_gap)
    if channel > 10000:
        raise SystemExit("floorplan: slice channels are limited to 10 um")

    # Slice columns start on a multiple of 144 nm, where M3 and M5 tracks of
    # slice and top coincide in both orientations.
    column_step = snap_up(slice_width + channel, 144)
    column_x = [snap_up(edge, 144) + i * column_step for i in range(4)]
    channel = column_step - slice_width
    die_width = snap_up(column_x[3] + slice_width + column_x[0], nm(SITE_WIDTH))

    # The south row is mirrored about x, so its top edge must sit where the
    # slice's free M6 tracks fall on the top's grid; the north row is upright.
    south_y = snap_up(edge, M6_PITCH, (2 * M6_OFFSET - slice_height) % M6_PITCH)
    spine_low = south_y + slice_height
    spine_high = snap_up(spine_low + band_below + macro_height + band_above, M6_PITCH)
    north_y = spine_high
    die_height = snap_up(north_y + slice_height + (south_y - 0), nm(ROW_HEIGHT))

    # Macros on M4 tracks. Their write data and address pins lie in their
    # upper half, where the evict buses of all four slices of a bank arrive,
    # so the band above them is the wider.
    macro_y = snap_up(spine_low + band_below, M4_PITCH)
    bank_width = 4 * macro_width + 2 * bank_channel + pair_gap
    bank_centres = [
        (column_x[0] + slice_width + column_x[1]) // 2,
        (column_x[2] + slice_width + column_x[3]) // 2,
    ]
    pair_width = 2 * macro_width + bank_channel
    macro_sites = []
    for bank, centre in enumerate(bank_centres):
        left = snap_up(centre - bank_width // 2, nm(SITE_WIDTH))
        pair_left = [left, left + pair_width + pair_gap]
        if args.pairs_under_columns:
            # each pair centred under a column of slices that the bank serves
            # and moved in toward the bank's centre by the inset
            inset = nm(args.pair_inset)
            pair_left = [snap_up(column_x[2 * bank + pair] + (slice_width - pair_width) // 2 + (inset if pair == 0 else -inset),
                                 nm(SITE_WIDTH))
                         for pair in range(2)]
        for pair in range(2):
            x0 = pair_left[pair]
            # pins on the left edge: the left macro is mirrored to face right
            macro_sites.append((bank, 2 * pair, x0, macro_y, "MY"))
            macro_sites.append((bank, 2 * pair + 1, x0 + macro_width + bank_channel, macro_y, "R0"))

    slice_sites = []
    for row, y in ((0, north_y), (1, south_y)):
        for column in range(4):
            mirror_x = column % 2 == 1
            if row == 0:
                orient = "MY" if mirror_x else "R0"
            else:
                orient = "R180" if mirror_x else "MX"
            slice_sites.append((row * 4 + column, column_x[column], y, orient))

    # Bumps, 50 um apart on each rail, VSS midway between VDD bumps. The
    # array is centred on the die with every pad inside the outline.
    pitch = nm(args.bump_pitch)
    half = pitch // 2
    pad = nm(args.bump_size)
    columns = (die_width - pad) // half + 1
    rows = (die_height - pad) // half + 1
    origin_x = (die_width - (columns - 1) * half) // 2
    origin_y = (die_height - (rows - 1) * half) // 2
    bumps = []
    for net, first in (("VDD", 0), ("VSS", 1)):
        for column in range(first, columns, 2):
            for row in range(first, rows, 2):
                bumps.append((net, origin_x + column * half, origin_y + row * half))

    return {
        "die": (0, 0, die_width, die_height),
        "spine": (0, spine_low, die_width, spine_high),
        "channel": channel,
        "slices": slice_sites,
        "macros": macro_sites,
        "bumps": bumps,
        "bump_origin": (origin_x, origin_y),
        "m5_offset": m5_offset,
        "slice_size": (slice_width, slice_height),
    }


def apply_settings(args):
    # Take the floorplan options that a level's settings give in TOP_FLOORPLAN
    if not args.settings:
        return
    words = read_tcl_settings(args.settings).get("TOP_FLOORPLAN", [])
    if len(words) % 2:
        raise SystemExit(f"floorplan: TOP_FLOORPLAN in {args.settings} needs option and value pairs")
    for name, value in zip(words[0::2], words[1::2]):
        key = name.replace("-", "_")
        if key not in TOP_OPTIONS:
            raise SystemExit(f"floorplan: no option {name} in TOP_FLOORPLAN of {args.settings}")
        setattr(args, key, type(TOP_OPTIONS[key])(value))
        print(f"floorplan: {name} {value} from {args.settings}")


def write_top(args):
    apply_settings(args)
    layout = top_layout(args)
    instances = read_instances(args.netlist)
    slices = sorted((name for master, name in instances if master == SLICE_MASTER), key=natural_key)
    macros = sorted((name for master, name in instances if master == MACRO_MASTER), key=natural_key)
    if len(slices) != 8 or len(macros) != 8:
        print(f"floorplan: expected 8 slices and 8 macros in {args.netlist}, found {len(slices)} and {len(macros)}")
        return 1

    def box(values):
        return "{" + " ".join(f"{um(v):.3f}" for v in values) + "}"

    die = layout["die"]
    margin_x = nm(SLICE_MARGIN_SITES * SITE_WIDTH)
    margin_y = nm(SLICE_MARGIN_ROWS * ROW_HEIGHT)
    core = (margin_x, margin_y, die[2] - margin_x, die[3] - margin_y)
    outline = [
        f"# Generated by flow/floorplan.py from {args.outline}",
        f"set DIE_AREA {box(die)}",
        f"set CORE_AREA {box(core)}",
        f"set SPINE_AREA {box(layout['spine'])}",
        f"set SLICE_CHANNEL {um(layout['channel']):.3f}",
        f"set SLICE_M5_OFFSET {um(layout['m5_offset']):.3f}",
        f"set BUMP_ORIGIN {{{um(layout['bump_origin'][0]):.3f} {um(layout['bump_origin'][1]):.3f}}}",
        "set BUMPS {",
    ]
    outline += [f"  {{{net} {um(x):.3f} {um(y):.3f}}}" for net, x, y in layout["bumps"]]
    outline += ["}", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(outline))

    blocks = [
        f"# Generated by flow/floorplan.py from {args.outline} and {Path(args.netlist).name}",
        "",
        "# Slices, north row then south row, west to east",
    ]
    for index, x, y, orient in layout["slices"]:
        name = f"u_slice{index}"
        if name not in slices:
            print(f"floorplan: no instance {name} of {SLICE_MASTER}")
            return 1
        blocks.append(f"place_macro -macro_name {{{name}}} -location {{{um(x):.3f} {um(y):.3f}}} -orientation {orient}")
    blocks += ["", "# Layer store macros, bank by bank in name order, each pair facing its channel"]
    for (bank, index, x, y, orient), name in zip(layout["macros"], macros):
        blocks.append(f"place_macro -macro_name {{{name}}} -location {{{um(x):.3f} {um(y):.3f}}} -orientation {orient}")
    blocks.append("")
    Path(args.blocks).write_text("\n".join(blocks))

    # Feed points for the drop analysis, one at each bump on its M9 strap
    sources = {"VDD": [], "VSS": []}
    for net, x, y in layout["bumps"]:
        sources[net].append(f'["M9", {um(x):.3f}, {um(y):.3f}]')
    feeds = ["# Generated by flow/floorplan.py: the top's supply bumps as feed points"]
    feeds += [f"sources.{net} = [{', '.join(points)}]" for net, points in sources.items()]
    Path(args.out).with_name("bumps.toml").write_text("\n".join(feeds) + "\n")

    spine = layout["spine"]
    print(f"floorplan: top die {um(die[2]):.3f} x {um(die[3]):.3f} um, spine {um(spine[1]):.3f} to {um(spine[3]):.3f} um"
          f" ({um(spine[3] - spine[1]):.3f} um), slice channel {um(layout['channel']):.3f} um")
    for index, x, y, orient in layout["slices"]:
        print(f"floorplan: u_slice{index} at {um(x):.3f} {um(y):.3f} {orient}")
    for (bank, index, x, y, orient), name in zip(layout["macros"], macros):
        print(f"floorplan: bank {bank} macro {index} {name} at {um(x):.3f} {um(y):.3f} {orient}")
    print(f"floorplan: {len(layout['bumps'])} bumps; wrote {args.out} and {args.blocks}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="level", required=True)
    slice_parser = sub.add_parser("slice")
    slice_parser.add_argument("--netlist", required=True)
    slice_parser.add_argument("--lef", nargs="+", required=True)
    slice_parser.add_argument("--out", required=True)
    slice_parser.add_argument("--force", action="store_true")
    top_parser = sub.add_parser("top")
    top_parser.add_argument("--outline", required=True)
    top_parser.add_argument("--netlist", required=True)
    top_parser.add_argument("--lef", nargs="+", required=True)
    top_parser.add_argument("--out", required=True)
    top_parser.add_argument("--blocks", required=True)
    top_parser.add_argument("--settings")
    for key, default in TOP_OPTIONS.items():
        top_parser.add_argument("--" + key.replace("_", "-"), type=type(default), default=default)
    args = parser.parse_args()
    if args.level == "slice":
        return write_slice_outline(args)
    return write_top(args)


if __name__ == "__main__":
    sys.exit(main())
