#!/usr/bin/env python3
# Spare cell plan

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

# One group: a 2:1 mux is an AO22 with the second inverter, since the
# library has no mux cell. The last tie cell ties the group's inputs and is
# not a spare.
GROUP = (
    ("inv", "INVx2"),
    ("inv_mux", "INVx2"),
    ("buf", "BUFx2"),
    ("nand2", "NAND2x1"),
    ("nor2", "NOR2x1"),
    ("aoi21", "AOI21x1"),
    ("oai21", "OAI21x1"),
    ("xor2", "XOR2x1"),
    ("ao22", "AO22x1"),
    ("flop", "SDFHx1"),
    ("tiehi", "TIEHIx1"),
    ("tielo", "TIELOx1"),
    ("tie", "TIELOx1"),
)
INPUT_TIE = "tie"
FLOP = "flop"

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*?)\s*;\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
NET_HEAD = re.compile(r"^-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Return {macro: (width, height, class, {pin: (direction, side)})} in um."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = [0.0, 0.0, "", {}]
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name][0] = float(words[1])
                macros[name][1] = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                macros[name][2] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[name][3][pin] = ["", []]
            elif words[0] == "DIRECTION" and pin:
                macros[name][3][pin][0] = words[1]
            elif words[0] == "RECT" and pin:
                macros[name][3][pin][1].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def sections(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        raise Unreadable(f"section {name} has no end")
    return text[text.index("\n", start + 1):end]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    dbu = int(units.group(1))

    rows = []
    for line in text.splitlines():
        if line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                raise Unreadable(f"{path}: unread row: {line}")
            site, x, y, orient, count, _, step, _ = match.groups()
            rows.append((int(x), int(y), orient, int(count), int(step)))

    components = {}
    fixed = set()
    for record in sections(text, "COMPONENTS").split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = COMPONENT.match(record + " ;")
        if not match:
            raise Unreadable(f"{path}: unread component: {record[:80]}")
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if not placed:
            raise Unreadable(f"{path}: component {name} is not placed")
        components[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
        if placed.group(1) == "FIXED":
            fixed.add(name)

    nets = {}
    for record in sections(text, "NETS").split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        head = NET_HEAD.match(record)
        if not head:
            raise Unreadable(f"{path}: unread net: {record[:80]}")
        wiring = record.find(" + ")
        nets[head.group(1)] = CONNECTION.findall(record if wiring < 0 else record[:wiring])
    return dbu, rows, components, fixed, nets


def unescape(name):
    return name.replace("\\", "")


def row_points(rows, dbu, step_um):
    """Return points on the rows about step_um apart each way, in um."""
    heights = sorted({y for _, y, *_ in rows})
    kept = set()
    last = None
    for y in heights:
        if last is None or (y - last) / dbu >= step_um - 1e-6:
            kept.add(y)
            last = y
    points = []
    for x, y, _, count, step in rows:
        if y not in kept:
            continue
        length = count * step / dbu
        samples = max(1, int(length / step_um))
        for index in range(samples):
            points.append((x / dbu + (index + 0.5) * length / samples, y / dbu))
    return np.array(points)


def channel_mouths(components, lef, dbu, pattern, halo, clearance, widest):
    """Return points just above and below each gap between neighbouring
    macros of a row, and each row of macros as an outline in um."""
    rows = {}
    for master, x, y, _ in components.values():
        if re.fullmatch(pattern, master):
            width, height = lef[master][:2]
            rows.setdefault(round(y / dbu, 3), []).append((x / dbu, width, height))
    mouths = []
    banks = []
    for y, macros in sorted(rows.items()):
        macros.sort()
        height = macros[0][2]
        start = macros[0][0]
        for left, right in zip(macros, macros[1:]):
            gap = right[0] - (left[0] + left[1])
            if gap > widest:
                banks.append((start, y, left[0] + left[1], y + height))
                start = right[0]
                continue
            centre = left[0] + left[1] + gap / 2
            mouths.append((centre, y + height + halo + clearance))
            mouths.append((centre, y - halo - clearance))
        banks.append((start, y, macros[-1][0] + macros[-1][1], y + height))
    return sorted(mouths), banks


def group_layout(lef, vt_suffix, row_height):
    """Return each group cell's offset from the group's centre, in two rows."""
    cells = [(role, f"{base}_ASAP7_75t_{vt_suffix}") for role, base in GROUP]
    widths = {role: lef[master][0] for role, master in cells}
    half = sum(widths.values()) / 2
    rows = ([], [])
    filled = 0.0
    for role, _ in cells:
        rows[0 if filled < half else 1].append(role)
        filled += widths[role]
    offsets = {}
    for level, roles in enumerate(rows):
        span = sum(widths[role] for role in roles)
        x = -span / 2
        for role in roles:
            offsets[role] = (x, level * row_height)
            x += widths[role]
    reach = max(math.hypot(abs(dx) + widths[role], dy + row_height) for role, (dx, dy) in offsets.items())
    return cells, offsets, reach


def covered_by(points, centre, radius2):
    return ((points - np.array(centre)) ** 2).sum(axis=1) <= radius2


def nearest_point(points, target):
    return tuple(points[int(((points - np.array(target)) ** 2).sum(axis=1).argmin())])


def prune(points, centres, radius2, keep):
    """Drop centres, last placed first, that no point needs."""
    hits = np.array([covered_by(points, centre, radius2) for centre in centres])
    counts = hits.sum(axis=0)
    kept = list(range(len(centres)))
    for index in reversed(range(keep, len(centres))):
        if (counts[hits[index]] >= 2).all():
            counts -= hits[index]
            kept.remove(index)
    return [centres[index] for index in kept]


def cover(points, radius, forced, allowed):
    """Choose group centres among the allowed points so that every point
    lies within the radius of one. The forced ones come first. Rectangular
    lattices of several pitches and offsets are tried, each lattice point
    snapped to the nearest allowed point and each miss mended by a centre at
    the allowed point nearest to the first uncovered one, and the smallest
    set that remains once needless centres are dropped is kept."""
    radius2 = radius * radius
    places = points[allowed]
    low = points.min(axis=0)
    high = points.max(axis=0)
    span = high - low
    best = None
    side = radius * math.sqrt(2)
    for columns in range(max(1, int(span[0] / side)), int(span[0] / side) + 4):
        for rows in range(max(1, int(span[1] / side)), int(span[1] / side) + 4):
            pitch = span / np.array([columns, rows])
            if math.hypot(*(pitch / 2)) > radius:
                continue
            centres = [nearest_point(points, point) for point in forced]
            for row in range(rows):
                for column in range(columns):
                    target = low + pitch * (np.array([column, row]) + 0.5)
                    centres.append(nearest_point(places, target))
            uncovered = np.ones(len(points), dtype=bool)
            for centre in centres:
                uncovered &= ~covered_by(points, centre, radius2)
            while uncovered.any():
                centre = nearest_point(places, points[int(np.nonzero(uncovered)[0][0])])
                if not uncovered[covered_by(points, centre, radius2)].any():
                    centre = tuple(points[int(np.nonzero(uncovered)[0][0])])
                centres.append(centre)
                uncovered &= ~covered_by(points, centre, radius2)
            centres = prune(points, list(dict.fromkeys(centres)), radius2, len(forced))
            if best is None or len(centres) < len(best):
                best = centres
    return best


ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Rows:
    """Row segments and the sites taken on them, in database units."""

    def __init__(self, rows, components, fixed, lef, dbu):
        self.rows = rows
        self.dbu = dbu
        self.taken = {}
        for name in fixed:
            master, x, y, _ = components[name]
            if lef.get(master, [0, 0, ""])[2] == "CORE":
                self.take(x, y, round(lef[master][0] * dbu))

    def take(self, x, y, width):
        self.taken.setdefault(y, []).append((x, x + width))

    def free(self, y, left, right):
        return all(right <= start or left >= end for start, end in self.taken.get(y, []))

    def place(self, x, y, widths):
        """Return the origins and orientation of a strip of cells, as close
        to (x, y) in um as free sites allow, and take its sites."""
        dbu = self.dbu
        span = sum(round(width * dbu) for width in widths)
        best = None
        for row_x, row_y, orient, count, step in self.rows:
            row_end = row_x + count * step
            if row_end - row_x < span:
                continue
            rise = abs(row_y - y * dbu)
            if best is not None and rise >= best[0]:
                continue
            wanted = min(max(round((x * dbu - row_x) / step), 0), (row_end - span - row_x) // step)
            for shift in range(0, count):
                found = None
                for site in (wanted - shift, wanted + shift):
                    left = row_x + site * step
                    if site >= 0 and left + span <= row_end and self.free(row_y, left, left + span):
                        found = left
                        break
                if found is not None:
                    distance = rise + abs(found - x * dbu)
                    if best is None or distance < best[0]:
                        best = (distance, found, row_y, orient)
                    break
        if best is None:
            raise Unreadable(f"no free row holds a strip of {span / dbu:.2f} um near ({x:.2f}, {y:.2f})")
        _, left, row_y, orient = best
        self.take(left, row_y, span)
        origins = []
        for width in widths:
            origins.append(left)
            left += round(width * dbu)
        return origins, row_y, ORIENTATIONS[orient]


def main():
    parser = argparse.ArgumentParser(description="place spare groups so that every row site lies near a whole one")
    parser.add_argument("--def", dest="def_path", required=True, help="the level after global placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-um", type=float, required=True, help="largest distance from a cell to a whole group")
    parser.add_argument("--slack-um", type=float, default=1.0, help="allowance for legalisation")
    parser.add_argument("--vt", default="R", help="threshold voltage suffix of the spares")
    parser.add_argument("--clock-port", default="clk", help="port of the clock whose gated leaves take spare flops")
    parser.add_argument("--mouths", default="", help="pattern of the macros whose facing pin edges form channels")
    parser.add_argument("--halo-um", type=float, default=2.0)
    parser.add_argument("--revision", default="", help="pattern of the revision field's tie cells")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        lef = read_lef(options.lef)
        dbu, rows, components, fixed, nets = read_def(options.def_path)
    except (OSError, Unreadable) as error:
        print(f"spares: FAIL, {error}")
        return 2
    print(f"spares: {len(components)} components and {len(rows)} rows in {options.def_path}")

    row_height = min(lef[f"INVx2_ASAP7_75t_{options.vt}"][1], 0.27)
    cells, offsets, reach = group_layout(lef, options.vt, row_height)
    radius = options.limit_um - reach - options.slack_um
    print(f"spares: a group reaches {reach:.2f} um from its centre, so centres cover {radius:.2f} um")

    # Cover every row site, so that cells that later stages add are near a
    # group too
    points = row_points(rows, dbu, 1.0)
    print(f"spares: {len(points)} points on the rows to cover")
    forced = []
    allowed = np.ones(len(points), dtype=bool)
    if options.mouths:
        forced, banks = channel_mouths(components, lef, dbu, options.mouths, options.halo_um, 2.0, 20.0)
        print(f"spares: {len(forced)} groups above and below the gaps between macros of {len(banks)} banks")

        # Keep other groups out of the bands above and below the banks,
        # where the global route is busiest
        for left, bottom, right, top in banks:
            over = (points[:, 0] >= left - options.halo_um) & (points[:, 0] <= right + options.halo_um)
            allowed &= ~(over & ((points[:, 1] < bottom) | (points[:, 1] > top)))
    centres = cover(points, radius, forced, allowed)
    print(f"spares: {len(centres)} groups")

    # Gated leaves of the clock: each clock gate on the clock port's net, by
    # its placed centre
    clock_net = None
    for name, pins in nets.items():
        if ("PIN", options.clock_port) in pins:
            clock_net = name
    if clock_net is None:
        print(f"spares: FAIL, no net on port {options.clock_port}")
        return 2
    # Gated leaves of the clock: the output of each clock gate on the clock
    # port's net, with the placed clock pins of its registers
    drivers = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin == "GCLK":
                drivers[instance] = name
    gates = []
    for instance, pin in nets[clock_net]:
        master = components.get(instance, ("",))[0]
        if master.startswith("ICG") and pin == "CLK" and instance in drivers:
            sinks = [components[sink][1:3] for sink, sink_pin in nets[drivers[instance]]
                     if sink_pin == "CLK" and components.get(sink, ("",))[0].startswith(("SDF", "DFF"))]
            if sinks:
                gates.append((np.array(sinks) / dbu, drivers[instance]))
    if not gates:
        print(f"spares: FAIL, no clock gate on {clock_net}")
        return 2
    print(f"spares: {len(gates)} gated leaves of {clock_net}")

    lines = [f"# Generated by flow/spares.py from {options.def_path}; do not edit", ""]
    lines.append("# {instance master x y orientation group role} in database units")
    lines.append("set spare_cells {")
    clocks = []
    free = Rows(rows, components, fixed, lef, dbu)
    for number, (x, y) in enumerate(centres):
        group = f"spare_{number}"
        for level in (0, 1):
            strip = [(role, master) for role, master in cells if offsets[role][1] == level * row_height]
            widths = [lef[master][0] for _, master in strip]
            origins, site_y, orient = free.place(x - sum(widths) / 2, y + level * row_height, widths)
            for (role, master), site_x in zip(strip, origins):
                lines.append(f"  {{{group}_{role} {master} {site_x} {site_y} {orient} {group} {role}}}")

        # Join the flop to the leaf with a register nearest to the group, so
        # that it joins a cluster of the tree rather than stretching one
        gate = min(gates, key=lambda gate: (((gate[0] - (x, y)) ** 2).sum(axis=1).min(), -len(gate[0])))
        clocks.append(f"  {{{group} {gate[1]}}}")
    lines.append("}")
    lines.append("")
    lines.append("# {group gated clock net} of each spare flop")
    lines.append("set spare_clocks {")
    lines += clocks
    lines.append("}")

    # Place each revision tie cell on a free site, with a partner of the
    # other value beside it
    lines.append("")
    lines.append("# {revision tie cell, x, y, its partner of the other value, master, x, orientation}")
    lines.append("set revision_partners {")
    if options.revision:
        ties = sorted(name for name, (master, *_) in components.items()
                      if master.startswith("TIE") and re.fullmatch(options.revision, unescape(name)))
        for name in ties:
            master, x, y, _ = components[name]
            other = master.replace("TIEHI", "TIELO") if "TIEHI" in master else master.replace("TIELO", "TIEHI")
            (tie_x, partner_x), site_y, orient = free.place(x / dbu, y / dbu, [lef[master][0], lef[other][0]])
            bit = re.search(r"g_bit\[(\d+)\]", unescape(name))
            partner = f"spare_revision_{bit.group(1) if bit else len(lines)}"
            lines.append(f"  {{{{{name}}} {tie_x} {site_y} {partner} {other} {partner_x} {orient}}}")
        print(f"spares: {len(ties)} revision tie cells get a partner")
    lines.append("}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"spares: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
