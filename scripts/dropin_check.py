#!/usr/bin/env python3
"""Drop-in checks of a build against the release that a chip closed on.

Three checks, each a subcommand, each failing (exit 1) on any difference
beyond its bound, and ending with exit 2 where it cannot read its input:

  arrival   the core clock's early and late arrival at the port registers,
            as the hand-off constraints of each corner state them, within
            a bound of the release's
  liberty   every port arc of the block's timing models (setup and hold at
            inputs, clock to output at outputs) no worse than the release's
            by more than a bound, at every corner given, and no input pin's
            capacitance more than a share above the release's
  abstract  the pins of each LEF (names, layers, shapes), the outlines, and
            the bump map, equal to the release's
"""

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


def check_liberty(args):
    failed = 0
    compared = 0
    for pair in args.pair:
        corner, files = pair.split("=", 1)
        reference, build = files.split(",")
        old_text, new_text = read_text(reference), read_text(build)
        old_templates, new_templates = read_templates(old_text), read_templates(new_text)
        old_pins = dict(liberty_groups(old_text))
        new_pins = dict(liberty_groups(new_text))
        if not old_pins:
            cannot(f"no pins in {reference}")
        missing = sorted(set(old_pins) - set(new_pins))
        if missing:
            print(f"dropin: {corner}: {len(missing)} pins of the release missing, first {missing[0]} FAIL")
            failed += len(missing)
        worst = (-1e9, "")
        worst_cap = (0.0, "")
        for pin, old_body in sorted(old_pins.items()):
            if pin not in new_pins:
                continue
            new_body = new_pins[pin]
            direction = re.search(r"direction\s*:\s*(\w+)", old_body)
            if direction and direction.group(1) == "input":
                old_cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", old_body)
                new_cap = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", new_body)
                if not old_cap or not new_cap:
                    cannot(f"no capacitance of input {pin} at {corner}")
                ratio = float(new_cap.group(1)) / float(old_cap.group(1)) - 1 if float(old_cap.group(1)) else 0.0
                if ratio > worst_cap[0]:
                    worst_cap = (ratio, pin)
                if ratio > args.cap_share:
                    print(f"dropin: {corner}: {pin} capacitance {new_cap.group(1)} fF against {old_cap.group(1)} fF, "
                          f"{100 * ratio:+.1f}% FAIL")
                    failed += 1
            old_arcs = timing_arcs(old_body, old_templates)
            new_arcs = timing_arcs(new_body, new_templates)
            for key, (indices, old_values) in old_arcs.items():
                related, kind, early, table = key
                if worse_by(kind, early, table, 0.0, 0.0) is None:
                    continue
                if key not in new_arcs:
                    print(f"dropin: {corner}: {pin} has no {kind} {table} arc from {related}"
                          f"{' (early)' if early else ''} FAIL")
                    failed += 1
                    continue
                new_indices, new_values = new_arcs[key]
                axes = indices if indices else [[0.0]]
                points = [(x,) for x in axes[0]] if len(axes) == 1 else [(x, y) for x in axes[0] for y in axes[1]]
                for point in points:
                    flat = [x for row in old_values for x in row]
                    position = points.index(point)
                    old_value = flat[position] if position < len(flat) else flat[-1]
                    new_value = interpolate(new_indices, new_values, point) if new_indices else new_values[0][0]
                    delta = worse_by(kind, early, table, old_value, new_value)
                    compared += 1
                    if delta > worst[0]:
                        worst = (delta, f"{pin} {kind}{' early' if early else ''} {table} at {point}")
                    if delta > args.bound:
                        failed += 1
                        if failed <= 20:
                            print(f"dropin: {corner}: {pin} {kind}{' early' if early else ''} {table} at {point}: "
                                  f"{new_value:.2f} ps against {old_value:.2f} ps, worse by {delta:.2f} FAIL")
        print(f"FIGURE dropin_arc_worse_ps {corner} {worst[0]:.2f}")
        print(f"FIGURE dropin_input_cap_growth_pct {corner} {100 * worst_cap[0]:.1f}")
        print(f"dropin: {corner}: worst arc change {worst[0]:+.2f} ps ({worst[1]}), "
              f"largest input capacitance growth {100 * worst_cap[0]:.1f}% ({worst_cap[1] or 'none'})")
    if compared == 0:
        cannot("no arcs were compared")
    print(f"DROPIN LIBERTY {'FAIL' if failed else 'PASS'}: {compared} table entries compared, {failed} beyond "
          f"{args.bound:.1f} ps or {100 * args.cap_share:.0f}% of capacitance")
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
