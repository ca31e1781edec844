#!/usr/bin/env python3
"""Drop-in checks of a build against the release that a chip closed on"""

import argparse
import csv
import re
import sys
from pathlib import Path


def cannot(message):
    print(f"dropin: cannot run, {message}")
    sys.exit(2)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        cannot(f"{path}: {error.strerror}")


# Arrival

def arrivals(path):
    """Return {clock: (early, late)} from the header of a hand-off SDC."""
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^#\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not found:
        cannot(f"no clock arrivals in the header of {path}")
    return found


def check_arrival(args):
    failed = 0
    for pair in args.pair:
        corner, reference, build = pair.split("=", 1)[0], *pair.split("=", 1)[1].split(",")
        old = arrivals(reference)
        new = arrivals(build)
        if args.clock not in old or args.clock not in new:
            cannot(f"{args.clock} is missing from {reference} or {build}")
        for side, index in (("early", 0), ("late", 1)):
            delta = new[args.clock][index] - old[args.clock][index]
            verdict = "ok" if abs(delta) <= args.bound else "FAIL"
            failed += verdict == "FAIL"
            print(f"FIGURE dropin_arrival_{side}_ps {corner} {new[args.clock][index]:.2f}")
            print(f"dropin: {args.clock} {side} arrival at {corner}: {new[args.clock][index]:.2f} ps against "
                  f"{old[args.clock][index]:.2f} ps, {delta:+.2f} ps (bound {args.bound:.1f}) {verdict}")
    print(f"DROPIN ARRIVAL {'FAIL' if failed else 'PASS'}: {failed} arrivals beyond {args.bound:.1f} ps")
    return 1 if failed else 0


# Liberty

def liberty_groups(text):
    """Yield (kind, name, body) for the pin groups of a Liberty file."""
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if brace < 0:
                cannot("an unclosed pin group")
            if 0 <= opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        yield match.group(1), text[start:position - 1]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = []
        for number in (1, 2):
            index = re.search(rf'index_{number}\("([^"]+)"\)', match.group(2))
            if index:
                indices.append([float(value) for value in index.group(1).split(",")])
        templates[match.group(1)] = indices
    return templates


def timing_arcs(body, templates):
    """Return {(related, type, early, table): (indices, values)} of one pin."""
    arcs = {}
    for match in re.finditer(r"timing\(\)\s*\{", body):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = body.find("}", position)
            opening = body.find("{", position)
            if 0 <= opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        group = body[start:position - 1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        if not related or not kind:
            continue
        early = "sdf_cond" in group
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
            name, template, raw = table.groups()
            values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', raw)]
            indices = templates.get(template, [])
            arcs[(related.group(1), kind.group(1), early, name)] = (indices, values)
    return arcs


def interpolate(indices, values, point):
    """Value of a 1-D or 2-D table at a point, linear and extrapolated at the ends."""
    def locate(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = 0
        while i < len(axis) - 2 and x > axis[i + 1]:
            i += 1
        span = axis[i + 1] - axis[i]
        return i, i + 1, (x - axis[i]) / span if span else 0.0

    if len(values) == 1 and len(indices) <= 1:
        row = values[0]
        if not indices or len(row) == 1:
            return row[0]
        i, j, t = locate(indices[0], point[0])
        return row[i] + t * (row[j] - row[i])
    i, j, t = locate(indices[0], point[0])
    k, m, u = locate(indices[1], point[1])
    low = values[i][k] + u * (values[i][m] - values[i][k])
    high = values[j][k] + u * (values[j][m] - values[j][k])
    return low + t * (high - low)


def worse_by(kind, early, table, old, new):
    """How much worse the new value is, in the direction that costs a chip."""
    if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
        return new - old
    if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        return old - new if early else new - old
    return None


# Every port but these is functional. Each rule is bounded against the
# release but the setup side of the scan chains, which is held to positive
# slack against the package's own budgets. Input capacitance counts in the
# rule of its port, that of scan_in in the hold rule.
SCAN_CONTROL = ("scan_en", "scan_mode")
SCAN_DATA = ("scan_in", "scan_out")
RULES = ("functional", "scan control", "scan hold", "scan setup")
MODES = ("func", "shift")
SLACK_CORNERS = {"SS": "slow", "FF": "fast"}
TABLE_CORNERS = ("SS", "FF")


def bus_bit(pin):
    match = re.match(r"^(.+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def arc_class(kind, early):
    if kind.startswith("setup"):
        return "setup"
    if kind.startswith("hold"):
        return "hold"
    return "early clock to output" if early else "late clock to output"


def rule_of(pin, kind):
    name = bus_bit(pin)[0]
    if name in SCAN_CONTROL:
        return "scan control"
    if name in SCAN_DATA:
        return "scan setup" if kind in ("setup", "late clock to output") else "scan hold"
    return "functional"


def bit_range(name, bits):
    """Name a group of pins as name[0:127], or name[0:3,8:11] where bits are missing."""
    if bits == {None}:
        return name
    bits = sorted(bits)
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return f"{name}[{','.join(str(low) if low == high else f'{low}:{high}' for low, high in spans)}]"


def port_order(pin):
    name, bit = bus_bit(pin)
    return (name, -1 if bit is None else bit)


class Group:
    """Worst change of one bus or port and one arc class at one corner."""

    def __init__(self):
        self.bits = set()
        self.worst = None
        self.compared = 0
        self.beyond = 0
        self.missing = []
        self.added = 0

    def add(self, change, pin, detail, beyond):
        self.compared += 1
        self.beyond += beyond
        if self.worst is None or change > self.worst[0]:
            self.worst = (change, pin, detail)


def compare_arcs(old_arcs, new_arcs):
    """Yield (key, point, old, new, change) for each entry of the release's tables, the point None for a missing arc."""
    for key, (indices, old_values) in old_arcs.items():
        related, kind, early, table = key
        if worse_by(kind, early, table, 0.0, 0.0) is None:
            continue
        if key not in new_arcs:
            yield key, None, None, None, None
            continue
        new_indices, new_values = new_arcs[key]
        axes = indices if indices else [[0.0]]
        points = [(x,) for x in axes[0]] if len(axes) == 1 else [(x, y) for x in axes[0] for y in axes[1]]
        flat = [x for row in old_values for x in row]
        for position, point in enumerate(points):
            old_value = flat[position] if position < len(flat) else flat[-1]
            new_value = interpolate(new_indices, new_values, point) if new_indices else new_values[0][0]
            yield key, point, old_value, new_value, worse_by(kind, early, table, old_value, new_value)


def compare_corner(corner, reference, build, args):
    """Return ({(rule, name, class): Group}, {pin: (change, clocks)} of the scan setup side, pins missing by rule)."""
    old_text, new_text = read_text(reference), read_text(build)
    old_templates, new_templates = read_templates(old_text), read_templates(new_text)
    old_pins = dict(liberty_groups(old_text))
    new_pins = dict(liberty_groups(new_text))
    if not old_pins:
        cannot(f"no pins in {reference}")
    groups = {}
    scan_setup = {}
    missing = {}

    def group(rule, pin, kind):
        name, bit = bus_bit(pin)
        entry = groups.setdefault((rule, name, kind), Group())
        entry.bits.add(bit)
        return entry

    for pin, old_body in sorted(old_pins.items(), key=lambda item: port_order(item[0])):
        if pin not in new_pins:
            missing.setdefault(rule_of(pin, "pin"), []).append(pin)
            continue
        new_body = new_pins[pin]

        # input capacitance, in the rule of its port
        direction = re.search(r"direction\s*:\s*(\w+)", old_body)
        if direction and direction.group(1) == "input":
            old_cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", old_body)
            new_cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", new_body)
            if not old_cap or not new_cap:
                cannot(f"no capacitance of input {pin} at {corner}")
            old_value, new_value = float(old_cap.group(1)), float(new_cap.group(1))
            ratio = new_value / old_value - 1 if old_value else 0.0
            group(rule_of(pin, "input capacitance"), pin, "input capacitance").add(
                ratio, pin, f"{new_value:.4f} against {old_value:.4f} fF", ratio > args.cap_share)

        # timing arcs
        old_arcs = timing_arcs(old_body, old_templates)
        new_arcs = timing_arcs(new_body, new_templates)
        for key, point, old_value, new_value, change in compare_arcs(old_arcs, new_arcs):
            related, kind, early, table = key
            classed = arc_class(kind, early)
            rule = rule_of(pin, classed)
            entry = group(rule, pin, classed)
            if point is None:
                entry.missing.append(f"{pin} {related} {kind} {table}")
                continue
            bounded = rule != "scan setup"
            entry.add(change, pin, f"{related} {table} at {point}: {new_value:.2f} against {old_value:.2f} ps",
                      bounded and change > args.bound)
            if rule == "scan setup":
                worst, clocks = scan_setup.get(pin, (change, set()))
                scan_setup[pin] = (max(worst, change), clocks | {related})
        for key in set(new_arcs) - set(old_arcs):
            related, kind, early, table = key
            if worse_by(kind, early, table, 0.0, 0.0) is not None:
                classed = arc_class(kind, early)
                group(rule_of(pin, classed), pin, classed).added += 1
        if not any(worse_by(key[1], key[2], key[3], 0.0, 0.0) is not None for key in old_arcs):
            group(rule_of(pin, "pin"), pin, "no timing arcs")
    return groups, scan_setup, missing


def read_slacks(path):
    """Return (side, slack, endpoint, startpoint) of every row of a package's endpoint slacks."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["side", "slack_ps", "endpoint", "startpoint"]:
        cannot(f"{path} does not begin with the columns side, slack_ps, endpoint, startpoint")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            cannot(f"{path}:{number}: a row that cannot be read")
        try:
            rows.append((fields[0], float(fields[1]), fields[2], fields[3]))
        except ValueError:
            cannot(f"{path}:{number}: slack {fields[1]!r} is not a number")
    if not rows:
        cannot(f"{path} holds no endpoint slack")
    return rows


def scan_slacks(folder, level, ports):
    """Return {(corner, mode, port): worst setup slack} of the scan ports under the package's own budgets."""
    inputs = {port for port in ports if bus_bit(port)[0] == "scan_in"}
    outputs = {port for port in ports if bus_bit(port)[0] == "scan_out"}
    found = {}
    for corner, name in SLACK_CORNERS.items():
        for mode in MODES:
            path = Path(folder) / f"{level}.{mode}.{name}.slacks.tsv"
            print(f"dropin: reading {path}")
            worst = {}
            for side, slack, endpoint, startpoint in read_slacks(path):
                if side != "max":
                    continue
                # A scan input is named as the start of its paths, a scan output as their end
                for port in {startpoint} & inputs | {endpoint} & outputs:
                    worst[port] = min(slack, worst.get(port, slack))
            absent = sorted(set(ports) - set(worst), key=port_order)
            if absent:
                cannot(f"{path} has no setup path of {len(absent)} scan ports, first {absent[0]}")
            for port, slack in worst.items():
                found[(corner, mode, port)] = slack
    return found


def show_slacks(corner, slacks, ports):
    """Print each scan bus's worst setup slack in each mode, and return the count of ports without positive slack."""
    failing = 0
    for mode in MODES:
        for name in SCAN_DATA:
            chain = [port for port in ports if bus_bit(port)[0] == name]
            slack, port = min((slacks[(corner, mode, port)], port) for port in chain)
            short = sum(slacks[(corner, mode, port)] <= 0 for port in chain)
            failing += short
            label = bit_range(name, {bus_bit(port)[1] for port in chain})
            print(f"dropin: {corner} scan setup   {label:<21} {mode + ' slack':<22} worst {slack:+7.2f} ps at {port}, "
                  f"{short} of {len(chain)} without positive slack {'FAIL' if short else 'ok'}")
    return failing


def write_table(path, scan_changes, slacks, ports):
    headings = ["port", "clock"]
    for corner in TABLE_CORNERS:
        headings += [f"worse than release 1.2 at {corner} (ps)"] + [f"{mode} slack at {corner} (ps)" for mode in MODES]
    lines = [".. Generated by scripts/dropin_check.py; do not edit", "",
             ".. list-table:: Setup side of the scan ports", "   :header-rows: 1", ""]
    rows = [headings]
    for port in ports:
        clocks = set().union(*(scan_changes[corner].get(port, (0, set()))[1] for corner in TABLE_CORNERS))
        cells = [f"``{port}``", ", ".join(sorted(clocks)) or "none"]
        for corner in TABLE_CORNERS:
            change = scan_changes[corner].get(port)
            cells.append("missing" if change is None else f"{change[0]:+.2f}")
            cells += [f"{slacks[(corner, mode, port)]:.1f}" for mode in MODES]
        rows.append(cells)
    for cells in rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"dropin: scan setup table in {path}")


def report_corner(corner, groups, missing, args, tally):
    """Print each group's worst change, rule by rule and worst first, and add its misses to the tally."""
    for rule in RULES:
        lines = []
        for (owner, name, kind), entry in groups.items():
            if owner != rule:
                continue
            label = bit_range(name, entry.bits)
            if kind == "no timing arcs":
                lines.append((-1e9, f"{label:<21} no setup, hold or clock to output arc in the release"))
                continue
            if entry.worst is not None:
                change, pin, detail = entry.worst
                tally[rule]["compared"] += entry.compared
                if kind == "input capacitance":
                    tally[rule]["capacitance"] += entry.beyond
                    used = change / args.cap_share
                    text = f"{100 * change:+7.2f} %  at {pin} ({detail})"
                else:
                    tally[rule]["arcs"] += entry.beyond
                    used = change / args.bound
                    text = f"{change:+7.2f} ps at {pin} ({detail})"
                if rule == "scan setup":
                    verdict = "not bounded"
                else:
                    verdict = f"FAIL, {entry.beyond} of {entry.compared} beyond" if entry.beyond else "ok"
                lines.append((used, f"{label:<21} {kind:<22} worst {text} {verdict}"))
            if entry.missing:
                tally[rule]["arcs"] += len(entry.missing)
                lines.append((1e9, f"{label:<21} {kind:<22} {len(entry.missing)} arcs of the release missing, "
                                   f"first {entry.missing[0]} FAIL"))
            if entry.added:
                lines.append((-1e9, f"{label:<21} {kind:<22} {entry.added} arcs not in the release, not compared"))
        if rule in missing:
            tally[rule]["arcs"] += len(missing[rule])
            lines.append((1e9, f"{len(missing[rule])} pins of the release missing, first {missing[rule][0]} FAIL"))
        print(f"dropin: {corner} {rule}, worst first")
        for _, line in sorted(lines, key=lambda item: -item[0]):
            print(f"dropin: {corner} {rule:<12} {line}")
        if rule == "scan setup" and corner in SLACK_CORNERS:
            tally[rule]["slacks"] += show_slacks(corner, args.scan_slacks, args.ports)


def corner_figures(corner, groups, args):
    for rule in RULES[:3]:
        worst = max((entry.worst[0] for (owner, _, kind), entry in groups.items()
                     if owner == rule and entry.worst is not None and kind != "input capacitance"), default=None)
        print(f"FIGURE dropin_{rule.replace(' ', '_')}_arc_worse_ps {corner} "
              f"{'none' if worst is None else f'{worst:.2f}'}")
    if corner in SLACK_CORNERS:
        worst = min(args.scan_slacks[(corner, mode, port)] for mode in MODES for port in args.ports)
        print(f"FIGURE dropin_scan_setup_slack_ps {corner} {worst:.2f}")
    arcs = [(entry.worst[0], entry.worst[1], kind, entry.worst[2]) for (_, _, kind), entry in groups.items()
            if entry.worst is not None and kind != "input capacitance"]
    caps = [(entry.worst[0], entry.worst[1]) for (_, _, kind), entry in groups.items()
            if entry.worst is not None and kind == "input capacitance"]
    worst_arc = max(arcs, default=(-1e9, "", "", ""))
    worst_cap = max(caps + [(0.0, "")])
    print(f"FIGURE dropin_arc_worse_ps {corner} {worst_arc[0]:.2f}")
    print(f"FIGURE dropin_input_cap_growth_pct {corner} {100 * worst_cap[0]:.1f}")
    print(f"dropin: {corner}: worst arc change {worst_arc[0]:+.2f} ps ({worst_arc[1]} {worst_arc[2]}, {worst_arc[3]}), "
          f"largest input capacitance growth {100 * worst_cap[0]:.1f}% ({worst_cap[1] or 'none'})")


def check_liberty(args):
    pairs = []
    for pair in args.pair:
        corner, files = pair.split("=", 1)
        reference, build = files.split(",")
        pairs.append((corner, reference, build))
    corners = [pair[0] for pair in pairs]
    if args.table and not all(corner in corners for corner in TABLE_CORNERS):
        cannot(f"the scan setup table needs the timing models at {' and '.join(TABLE_CORNERS)}")

    # scan ports of the release and their slack in the package
    ports = set()
    for corner, reference, build in pairs:
        ports |= {pin for pin, _ in liberty_groups(read_text(reference)) if bus_bit(pin)[0] in SCAN_DATA}
    args.ports = sorted(ports, key=port_order)
    if {bus_bit(port)[0] for port in args.ports} != set(SCAN_DATA):
        cannot("the release's timing models lack the scan_in or the scan_out ports")
    args.scan_slacks = scan_slacks(args.slacks, args.level, args.ports)

    # each corner against the release
    tally = {rule: dict.fromkeys(("compared", "arcs", "capacitance", "slacks"), 0) for rule in RULES}
    scan_changes = {}
    for corner, reference, build in pairs:
        groups, scan_changes[corner], missing = compare_corner(corner, reference, build, args)
        report_corner(corner, groups, missing, args, tally)
        corner_figures(corner, groups, args)

    # slack at a corner whose timing models were not given
    for corner in SLACK_CORNERS:
        if corner not in corners:
            print(f"dropin: {corner} scan setup, worst first")
            tally["scan setup"]["slacks"] += show_slacks(corner, args.scan_slacks, args.ports)
            worst = min(args.scan_slacks[(corner, mode, port)] for mode in MODES for port in args.ports)
            print(f"FIGURE dropin_scan_setup_slack_ps {corner} {worst:.2f}")

    if args.table:
        write_table(args.table, scan_changes, args.scan_slacks, args.ports)

    # verdict of each rule
    failed = []
    for rule in RULES[:3]:
        counts = tally[rule]
        if counts["compared"] == 0:
            cannot(f"no {rule} port was compared")
        misses = counts["arcs"] + counts["capacitance"]
        failed += [rule] if misses else []
        print(f"DROPIN LIBERTY {rule.upper()} {'FAIL' if misses else 'PASS'}: {counts['arcs']} table entries or "
              f"arcs beyond {args.bound:.1f} ps, {counts['capacitance']} input capacitances beyond "
              f"{100 * args.cap_share:.0f}%, {counts['compared']} compared")
    counts = tally["scan setup"]
    misses = counts["slacks"] + counts["arcs"]
    failed += ["scan setup"] if misses else []
    print(f"DROPIN LIBERTY SCAN SETUP {'FAIL' if misses else 'PASS'}: {counts['slacks']} of "
          f"{len(args.scan_slacks)} port slacks at {' and '.join(SLACK_CORNERS)} in {' and '.join(MODES)} "
          f"not positive, worst {min(args.scan_slacks.values()):+.2f} ps, {counts['arcs']} arcs or pins missing")
    print(f"DROPIN LIBERTY {'FAIL' if failed else 'PASS'}: {len(failed)} of {len(RULES)} rules failed"
          f"{' (' + ', '.join(failed) + ')' if failed else ''}")
    return 1 if failed else 0


# Abstract

def lef_macro(path):
    """Return (size, {pin: sorted shapes}) of the one macro of a LEF."""
    text = read_text(path)
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        cannot(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *words[1:5]))
            elif words[:1] in (["DIRECTION"], ["USE"]):
                shapes.append(tuple(words[:2]))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        cannot(f"no pins in {path}")
    return (size.group(1), size.group(2)), pins


def check_abstract(args):
    failed = 0
    for pair in args.lef:
        name, files = pair.split("=", 1)
        reference, build = files.split(",")
        (old_size, old_pins), (new_size, new_pins) = lef_macro(reference), lef_macro(build)
        if old_size != new_size:
            print(f"dropin: {name} outline {new_size[0]} x {new_size[1]} um against {old_size[0]} x {old_size[1]} FAIL")
            failed += 1
        else:
            print(f"dropin: {name} outline {new_size[0]} x {new_size[1]} um ok")
        differ = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        for pin in differ[:10]:
            print(f"dropin: {name} pin {pin} differs: {old_pins.get(pin, 'absent')} against "
                  f"{new_pins.get(pin, 'absent')} FAIL")
        failed += len(differ)
        print(f"FIGURE dropin_pins_differing {name} {len(differ)}")
        print(f"dropin: {name}: {len(old_pins)} pins of the release, {len(differ)} differ")
    for pair in args.bumps:
        reference, build = pair.split(",")
        old = list(csv.reader(read_text(reference).splitlines()))
        new = list(csv.reader(read_text(build).splitlines()))
        old = [row for row in old if row and not row[0].startswith("#")]
        new = [row for row in new if row and not row[0].startswith("#")]
        if not old:
            cannot(f"no bumps in {reference}")
        differ = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
        print(f"FIGURE dropin_bumps_differing {differ}")
        print(f"dropin: bump map: {len(old) - 1} bumps of the release, {differ} rows differ "
              f"{'FAIL' if differ else 'ok'}")
        failed += differ
    print(f"DROPIN ABSTRACT {'FAIL' if failed else 'PASS'}: {failed} differences")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    arrival = commands.add_parser("arrival")
    arrival.add_argument("--clock", default="core_clk")
    arrival.add_argument("--bound", type=float, default=5.0, help="ps")
    arrival.add_argument("pair", nargs="+", help="CORNER=RELEASE_SDC,BUILD_SDC")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--bound", type=float, default=5.0, help="ps")
    liberty.add_argument("--cap-share", type=float, default=0.10)
    liberty.add_argument("--slacks", required=True, help="folder of the package's LEVEL.MODE.CORNER.slacks.tsv")
    liberty.add_argument("--level", default="merlin_oit", help="level of the slacks files")
    liberty.add_argument("--table", help="write the scan setup side as an RST table here")
    liberty.add_argument("pair", nargs="+", help="CORNER=RELEASE_LIB,BUILD_LIB")
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", nargs="+", required=True, help="NAME=RELEASE_LEF,BUILD_LEF")
    abstract.add_argument("--bumps", nargs="*", default=[], help="RELEASE_CSV,BUILD_CSV")
    args = parser.parse_args()
    return {"arrival": check_arrival, "liberty": check_liberty, "abstract": check_abstract}[args.command](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        # A check that cannot read its input has not passed, nor found a miss
        print(f"dropin: cannot run, {type(error).__name__}: {error}")
        sys.exit(2)
