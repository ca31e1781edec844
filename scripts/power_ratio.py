#!/usr/bin/env python3
# Idle and quarter-load power against full load

import argparse
import re
import sys

GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
COUNT_ROW = re.compile(r"^(\w+)\s+(\d+)$")
SETTING_ROW = re.compile(r"^(run|corner|parasitics)\s+(\S+)$")


def read_report(path):
    """Return the settings, pin annotation counts and group totals in W."""
    settings = {}
    counts = {}
    groups = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if match := SETTING_ROW.match(line):
                settings[match.group(1)] = match.group(2)
            elif match := GROUP_ROW.match(line):
                groups[match.group(1)] = float(match.group(5))
            elif match := COUNT_ROW.match(line):
                counts[match.group(1)] = int(match.group(2))
    missing = {"Total", "Macro", "Pad"} - set(groups)
    if missing:
        raise ValueError(f"no {', '.join(sorted(missing))} row in the power table")
    if not counts:
        raise ValueError("no activity annotation counts")
    return settings, counts, groups


def main():
    parser = argparse.ArgumentParser(description="idle and quarter-load standard-cell power as shares of full load")
    parser.add_argument("--full", required=True, help="power report of the workload window")
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--quarter", required=True, help="power report of the quarter-load window")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="highest idle share in percent")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="highest quarter-load share in percent")
    parser.add_argument("--annotated", type=float, default=95.0, help="lowest share of pins with read activity")
    options = parser.parse_args()

    # Read the three windows
    power = {}
    corners = set()
    broken = False
    for name, path in (("full_load", options.full), ("idle", options.idle), ("quarter", options.quarter)):
        print(f"power_ratio: reading {name} from {path}")
        try:
            settings, counts, groups = read_report(path)
        except (OSError, ValueError) as error:
            print(f"power_ratio: {name}: cannot read the report: {error}")
            broken = True
            continue

        # Refuse a window whose activity was mostly guessed
        unannotated = counts.get("unannotated", 0)
        total_pins = sum(counts.values())
        annotated = 100.0 * (total_pins - unannotated) / total_pins if total_pins else 0.0
        print(f"power_ratio: {name}: {annotated:.1f}% of {total_pins} pins have read activity, "
              f"corner {settings.get('corner', '?')}, parasitics {settings.get('parasitics', '?')}")
        if annotated < options.annotated:
            print(f"power_ratio: {name}: under {options.annotated:g}% of pins annotated")
            broken = True
            continue
        corners.add((settings.get("corner"), settings.get("parasitics")))

        # Leave out the SRAMs and pads
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        power[name] = cells
        print(f"power_ratio: {name}: standard cells {cells * 1e3:.3f} mW, macros {groups['Macro'] * 1e3:.3f} mW")
        print(f"FIGURE {name}_cell_power_mw merlin_oit {cells * 1e3:.3f}")
    if len(corners) > 1:
        print("power_ratio: the reports differ in corner or parasitics")
        broken = True
    if broken or len(power) < 3:
        print("power_ratio: FAIL, the ratios could not be judged")
        return 2
    if power["full_load"] <= 0.0:
        print("power_ratio: FAIL, full-load power is not positive")
        return 2

    # Judge the shares
    failed = False
    for name, limit in (("idle", options.idle_limit), ("quarter", options.quarter_limit)):
        share = 100.0 * power[name] / power["full_load"]
        print(f"FIGURE {name}_power_share_pct merlin_oit {share:.1f}")
        if share > limit:
            print(f"power_ratio: {name}: FAIL, {share:.1f}% of full load is over {limit:g}%")
            failed = True
        else:
            print(f"power_ratio: {name}: pass, {share:.1f}% of full load")
    if failed:
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
