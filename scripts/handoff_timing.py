#!/usr/bin/env python3
# Port slack under the hand-off SDCs against sign-off

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

LEVELS = ("merlin_slice", "merlin_oit")
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}

# Sign-off extracts the layout again, and its parasitics differ from the
# package's SPEF. Over the release build that lowered port groups at SS by up
# to 13.2 ps. Timed on sign-off's own parasitics, every group of the slice at
# SS agreed within 1.2 ps. A budget resolved at the other corner moves its
# group by at least 60 ps (ring_clk, early arrival).
TOLERANCE_PS = 20.0

# Port groups by interface, direction and clock
GROUPS = {
    "merlin_slice": [
        ("fragments", "in", "core_clk", ["frag_valid", "frag_pixel*", "frag_depth*", "frag_color*",
                                         "frag_coverage*", "frag_end"]),
        ("fragments", "out", "core_clk", ["frag_credit"]),
        ("fills", "in", "core_clk", ["fill_req_credit", "fill_valid", "fill_data*"]),
        ("fills", "out", "core_clk", ["fill_req_valid", "fill_req_pixel*", "fill_req_victim*", "fill_req_dirty",
                                      "fill_req_read"]),
        ("evicts", "in", "core_clk", ["evict_grant"]),
        ("evicts", "out", "core_clk", ["evict_valid", "evict_data*"]),
        ("results", "in", "core_clk", ["resolve_valid"]),
        ("results", "out", "core_clk", ["result_valid", "result_color*"]),
        ("control", "in", "core_clk", ["cfg_*"]),
        ("control", "out", "core_clk", ["event_*", "status_*"]),
        ("scan", "in", "core_clk", ["scan_in*"]),
        ("scan", "out", "core_clk", ["scan_out*"]),
        ("resets", "in", "core_clk", ["rst_n"]),
    ],
    "merlin_oit": [
        ("fragments", "in", "core_clk", ["frag_valid*", "frag_pixel*", "frag_depth*", "frag_color*",
                                         "frag_coverage*", "frag_end_valid"]),
        ("fragments", "out", "core_clk", ["frag_ready*", "frag_end_ready"]),
        ("results", "in", "core_clk", ["result_ready"]),
        ("results", "out", "core_clk", ["result_valid", "result_last", "result_data*"]),
        ("ring", "in", "ring_clk", ["ring_in_*"]),
        ("ring", "out", "ring_clk", ["ring_out_*"]),
        ("scan", "in", "core_clk", [f"scan_in[{bit}]" for bit in range(39)]),
        ("scan", "out", "core_clk", [f"scan_out[{bit}]" for bit in range(39)]),
        ("scan", "in", "ring_clk", ["scan_in[39]"]),
        ("scan", "out", "ring_clk", ["scan_out[39]"]),
        ("resets", "in", "core_clk", ["rst_n"]),
        ("resets", "in", "ring_clk", ["ring_rst_n"]),
    ],
}


class CannotRun(Exception):
    pass


def is_port(name):
    return "/" not in name


def matches(port, pattern):
    """Match a port name, with * as the only wildcard, so that a bus bit is named as it is."""
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) if "*" in pattern else port == pattern


def group_of(level, direction, port):
    for interface, way, clock, patterns in GROUPS[level]:
        if way == direction and any(matches(port, pattern) for pattern in patterns):
            return (interface, way, clock)
    return None


def worst_by_group(level, rows):
    """Return the worst slack (ps) of each port group and side from (side, slack, endpoint, startpoint)."""
    worst = {}
    for side, slack, endpoint, startpoint in rows:
        found = []
        if is_port(startpoint):
            found.append(group_of(level, "in", startpoint))
        if is_port(endpoint):
            found.append(group_of(level, "out", endpoint))
        for group in filter(None, found):
            key = (group, side)
            worst[key] = min(slack, worst.get(key, slack))
    return worst


def read_signoff(path):
    """Return the per-endpoint rows of a sign-off timing run, in ps."""
    rows = []
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CannotRun(f"{path}:{number}: a slack line that cannot be read")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise CannotRun(f"{path}:{number}: slack {fields[4]!r} is not a number")
            rows.append((fields[1], slack, fields[5], fields[6]))
    if not ended:
        raise CannotRun(f"{path} ends before its last line, the run did not finish")
    if not rows:
        raise CannotRun(f"{path} holds no endpoint slack")
    return rows


def read_package(path):
    rows = []
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                if row["side"] not in ("max", "min"):
                    raise ValueError(f"side {row['side']!r}")
                rows.append((row["side"], float(row["slack_ps"]), row["endpoint"], row["startpoint"]))
            except (KeyError, TypeError, ValueError) as error:
                raise CannotRun(f"{path}: a row cannot be read: {error}")
    if not rows:
        raise CannotRun(f"{path} holds no endpoint slack")
    return rows


def signoff_run(options, level, mode, corner):
    """Return the sign-off run's endpoint file, fresh against the package's GDS."""
    configuration = dict(pair.split("=", 1) for pair in options.signoff_level).get(level, level)
    run = Path(options.signoff) / configuration / "timing" / mode / CORNERS[corner] / "sta.tsv"
    gds = Path(options.package) / f"{level}.gds"
    if not run.is_file():
        raise CannotRun(f"no sign-off timing {run}; run {options.signoff_command}")
    if not gds.is_file():
        raise CannotRun(f"no package GDS {gds}; run {options.command}")
    if run.stat().st_mtime < gds.stat().st_mtime:
        raise CannotRun(f"{run} is older than {gds}, so sign-off did not time this package")
    return run


def compare(options, level, mode, corner):
    """Return the table rows of one case and the number of groups outside the tolerance."""
    mine = Path(options.slacks) / f"{level}.{mode}.{corner}.slacks.tsv"
    if not mine.is_file():
        raise CannotRun(f"no timing of the hand-off SDC, {mine}; run {options.command}")
    theirs = signoff_run(options, level, mode, corner)
    reference = worst_by_group(level, read_signoff(theirs))
    measured = worst_by_group(level, read_package(mine))
    rows = []
    misses = 0
    for interface, direction, clock, _ in GROUPS[level]:
        group = (interface, direction, clock)
        for side in ("max", "min"):
            signed, ours = reference.get((group, side)), measured.get((group, side))
            if signed is None and ours is None:
                continue
            if signed is None or ours is None:
                verdict = "FAIL, timed on one side only"
                misses += 1
            elif abs(ours - signed) > options.tolerance:
                verdict = f"FAIL, {ours - signed:+.1f} ps"
                misses += 1
            else:
                verdict = "ok"
            rows.append((level, mode, corner, f"{interface} {direction}", clock, "setup" if side == "max" else "hold",
                         signed, ours, verdict))
    return rows, misses


def level_pair(text):
    """Take LEVEL=CONFIGURATION, so that a case name given after the pairs is refused, not read as one."""
    if text.count("=") != 1 or not all(text.split("=")):
        raise argparse.ArgumentTypeError(f"{text!r} is not LEVEL=CONFIGURATION")
    return text


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="worst slack of each port group under the hand-off SDCs, "
                                                 "against the sign-off run of the same mode and corner")
    parser.add_argument("--package", default="build/handoff")
    parser.add_argument("--slacks", default="build/handoff.work", help="folder of LEVEL.MODE.CORNER.slacks.tsv")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--signoff-level", nargs="*", default=[], type=level_pair, metavar="LEVEL=CONFIGURATION",
                        help="the sign-off run that timed a level of the package, where its name differs")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("--table", help="write the comparison as CSV here")
    parser.add_argument("--block", default="merlin_oit", help="level named in the FIGURE line")
    parser.add_argument("--command", default="make handoff", help="command that builds the package")
    parser.add_argument("--signoff-command", default="make signoff", help="command that runs sign-off")
    parser.add_argument("cases", nargs="*", help="LEVEL.MODE.CORNER, every one by default")
    options = parser.parse_args()
    cases = options.cases or [f"{level}.{mode}.{corner}" for level in LEVELS for mode in MODES for corner in CORNERS]

    table = []
    misses = 0
    broken = 0
    for case in cases:
        try:
            level, mode, corner = case.split(".")
            if level not in GROUPS or mode not in MODES or corner not in CORNERS:
                raise ValueError
        except ValueError:
            print(f"handoff_timing: no case {case}, give LEVEL.MODE.CORNER")
            return 2
        print(f"handoff_timing: {case} against sign-off at {CORNERS[corner]}")
        try:
            rows, missed = compare(options, level, mode, corner)
        except (CannotRun, OSError) as error:
            print(f"handoff_timing: {case} cannot run, {error}")
            broken += 1
            continue
        for row in rows:
            print(f"  {row[3]:<14} {row[4]:<9} {row[5]:<6} sign-off {show(row[6]):>9}  hand-off {show(row[7]):>9}  "
                  f"{row[8]}")
        table.extend(rows)
        misses += missed

    if options.table:
        with open(options.table, "w", newline="") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["level", "mode", "corner", "ports", "clock", "check", "signoff_ps", "handoff_ps",
                             "verdict"])
            writer.writerows([*row[:6], show(row[6]), show(row[7]), row[8]] for row in table)

    print(f"FIGURE handoff_timing_misses {options.block} {misses}")
    if broken:
        print(f"HANDOFF TIMING FAIL: {broken} of {len(cases)} cases could not be compared")
        return 2
    if misses:
        print(f"HANDOFF TIMING FAIL: {misses} port groups differ from sign-off by more than {options.tolerance} ps")
        return 1
    print(f"HANDOFF TIMING PASS: {len(table)} port group slacks within {options.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
