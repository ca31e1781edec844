#!/usr/bin/env python3
"""Power of a build against the release that it replaces, row by row.

Reads the power summaries (merlin_oit.power.csv) of both hand-off packages
and writes the comparison as a table. The build passes where its block
standard-cell power at full load is at most the target share of the
release's, idle and quarter load each draw no more than the release's, and
each stays within its share of the build's own full load. The runs must
keep the release's test, seed and window length, and the full-load run its
fragment rate and cycle count, which each bench log states.

Exit 1 on a missed target, 2 on an input that cannot be read.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

RUNS = ("workload", "idle", "quarter")
LEVELS = ("merlin_slice", "merlin_oit", "block")


def cannot(message):
    print(f"power_compare: cannot run, {message}")
    sys.exit(2)


def read_summary(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        cannot(f"{path}: {error.strerror}")
    rows = {}
    for row in csv.DictReader(lines):
        rows[(row["run"], row["level"])] = row
    for run in RUNS:
        for level in LEVELS:
            if (run, level) not in rows:
                cannot(f"{path} has no row for {run} and {level}")
    return rows


def bench_figures(path):
    """Fragment rate and cycle count of a full-load bench log."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        cannot(f"{path}: {error.strerror}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the release's merlin_oit.power.csv")
    parser.add_argument("--build", required=True, help="the build's merlin_oit.power.csv")
    parser.add_argument("--release-bench", required=True,
                        help="the release's full-load bench figures, as NAME=VALUE,NAME=VALUE")
    parser.add_argument("--build-bench", required=True, help="the build's full-load bench log")
    parser.add_argument("--target-share", type=float, default=0.90, help="full load against the release's")
    parser.add_argument("--idle-share", type=float, default=0.15)
    parser.add_argument("--quarter-share", type=float, default=0.40)
    parser.add_argument("--rst", help="write the comparison as a reStructuredText table")
    args = parser.parse_args()

    old = read_summary(args.release)
    new = read_summary(args.build)
    failed = []

    # Same runs, seeds and windows
    for run in RUNS:
        a, b = old[(run, "block")], new[(run, "block")]
        for key in ("test", "seed", "corner", "parasitics"):
            if a[key] != b[key]:
                failed.append(f"{run}: {key} {b[key]} against the release's {a[key]}")
        length_a = float(a["window_end_ns"]) - float(a["window_start_ns"])
        length_b = float(b["window_end_ns"]) - float(b["window_start_ns"])
        if abs(length_a - length_b) > 1.0:
            failed.append(f"{run}: window of {length_b:.0f} ns against the release's {length_a:.0f} ns")

    # Same workload
    bench_old = dict(pair.split("=", 1) for pair in args.release_bench.split(",") if "=" in pair)
    if not bench_old:
        cannot("no bench figures of the release")
    bench_new = bench_figures(args.build_bench)
    for name in sorted(bench_old):
        if bench_old[name] != bench_new.get(name):
            failed.append(f"bench figure {name}: {bench_new.get(name)} against the release's {bench_old[name]}")
        else:
            print(f"power_compare: bench {name} {bench_new[name]}, as released")

    # Row by row
    table = []
    for run in RUNS:
        for level in LEVELS:
            a = float(old[(run, level)]["cell_mw"])
            b = float(new[(run, level)]["cell_mw"])
            change = 100.0 * (b - a) / a if a else 0.0
            table.append((run, level, a, b, change))
            print(f"power_compare: {run:8s} {level:12s} release {a:8.3f} mW, build {b:8.3f} mW, {change:+6.1f}%")

    full_old = float(old[("workload", "block")]["cell_mw"])
    full_new = float(new[("workload", "block")]["cell_mw"])
    target = args.target_share * full_old
    print(f"FIGURE block_cell_power_mw workload {full_new:.3f}")
    print(f"FIGURE power_saving_pct workload {100.0 * (1 - full_new / full_old):.1f}")
    if full_new > target:
        failed.append(f"full load {full_new:.3f} mW over the target {target:.3f} mW "
                      f"({100 * args.target_share:.0f}% of {full_old:.3f})")
    for run, share in (("idle", args.idle_share), ("quarter", args.quarter_share)):
        value_old = float(old[(run, "block")]["cell_mw"])
        value_new = float(new[(run, "block")]["cell_mw"])
        own = value_new / full_new if full_new else 0.0
        print(f"FIGURE {run}_power_share_pct build {100 * own:.1f}")
        if value_new > value_old:
            failed.append(f"{run} {value_new:.3f} mW over the release's {value_old:.3f} mW")
        if own > share:
            failed.append(f"{run} {100 * own:.1f}% of full load, over {100 * share:.0f}%")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. Generated by scripts/power_compare.py; do not edit\n\n.. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - run\n     - level\n     - release 1.2 (mW)\n     - build (mW)\n     - change\n")
            for run, level, a, b, change in table:
                out.write(f"   * - {run}\n     - {level}\n     - {a:.3f}\n     - {b:.3f}\n     - {change:+.1f}%\n")

    for message in failed:
        print(f"power_compare: {message} FAIL")
    print(f"POWER {'FAIL' if failed else 'PASS'}: full load {full_new:.3f} mW against the target {target:.3f} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
