#!/usr/bin/env python3
# Power summary of the hand-off

import argparse
import csv
import re
import sys
from pathlib import Path

# Testbench runs, the window that each prints and its name in the summary
RUNS = (("workload", "full_load", "full load"), ("idle", "idle", "idle"), ("quarter", "quarter", "quarter load"))
COLUMNS = ("run", "test", "seed", "window_start_ns", "window_end_ns", "corner", "parasitics", "level", "instances",
           "total_mw", "cell_mw", "macro_mw", "active_srams", "macro_estimate_mw", "activity")

BENCH_START = re.compile(r"^test (\S+), seed (\d+),")
FIGURE = re.compile(r"^FIGURE (\S+) (-?[0-9.]+)$")
SETTING = re.compile(r"^(run|corner|parasitics)\s+(\S+)$")
GROUP_ROW = re.compile(r"^(Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)")
CELL_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
SLICE = re.compile(r"^u_slice(\d+)/")
SAIF_FIELD = re.compile(r"\((TIMESCALE|DURATION)\s+([^)]*)\)")


class Unreadable(Exception):
    pass


def read_bench(path, window):
    """Return the test, seed and window of one testbench log."""
    test = seed = start = end = None
    for line in path.read_text().splitlines():
        if match := BENCH_START.match(line):
            test, seed = match.group(1), int(match.group(2))
        elif match := FIGURE.match(line.strip()):
            if match.group(1) == f"{window}_start_ns":
                start = float(match.group(2))
            elif match.group(1) == f"{window}_end_ns":
                end = float(match.group(2))
    if test is None:
        raise Unreadable(f"{path}: no line naming the test and its seed")
    if start is None or end is None:
        raise Unreadable(f"{path}: no FIGURE {window}_start_ns and {window}_end_ns")
    if end <= start:
        raise Unreadable(f"{path}: the window ends at {end} ns, before its start at {start} ns")
    return test, seed, start, end


def read_duration_ns(path):
    """Return the recorded length of an activity file."""
    with path.open() as saif:
        head = saif.read(4096)
    if not head.startswith("(SAIFILE"):
        raise Unreadable(f"{path}: not an activity file")
    fields = dict(SAIF_FIELD.findall(head))
    if "DURATION" not in fields:
        raise Unreadable(f"{path}: no DURATION")
    scale = {"1 ps": 1e-3, "1 ns": 1.0}.get(fields.get("TIMESCALE", "").strip())
    if scale is None:
        raise Unreadable(f"{path}: timescale {fields.get('TIMESCALE')!r} is not 1 ps or 1 ns")
    return float(fields["DURATION"]) * scale


def read_groups(path):
    """Return the settings and the Macro, Pad and Total rows of a power report in W."""
    settings = {}
    groups = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := SETTING.match(line):
            settings[match.group(1)] = match.group(2)
        elif match := GROUP_ROW.match(line):
            groups[match.group(1)] = float(match.group(2))
    missing = {"Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise Unreadable(f"{path}: no {', '.join(sorted(missing))} row")
    if "corner" not in settings:
        raise Unreadable(f"{path}: no corner line")
    return settings, groups


def read_cells(path):
    """Return the total power in W of each instance of a report by instance."""
    power = {}
    for line in path.read_text().splitlines():
        match = CELL_ROW.match(line)
        if not match:
            continue
        try:
            power[match.group(5)] = float(match.group(4))
        except ValueError:
            continue
    if not power:
        raise Unreadable(f"{path}: no instance rows")
    return power


def summarize(name, window, options):
    """Return the rows of one run."""
    bench = Path(options.bench_logs) / f"{name}.log"
    reports = Path(options.reports)
    activity = Path(options.package) / "power" / f"{name}.saif"
    test, seed, start, end = read_bench(bench, window)
    recorded = read_duration_ns(activity)
    if abs(recorded - (end - start)) > 2.0:
        raise Unreadable(f"{activity}: {recorded:.0f} ns recorded, the window is {end - start:.0f} ns")
    settings, groups = read_groups(reports / f"{name}.power.rpt")
    cells = read_cells(reports / f"{name}.cells.rpt")
    macros = read_cells(reports / f"{name}.macros.rpt")
    internal = {}
    for line in (reports / f"{name}.macros.rpt").read_text().splitlines():
        if match := CELL_ROW.match(line):
            try:
                internal[match.group(5)] = float(match.group(1))
            except ValueError:
                pass

    # Split the cells by level
    slices = {}
    top_cells = 0.0
    for instance, watts in cells.items():
        if match := SLICE.match(instance):
            slices[match.group(1)] = slices.get(match.group(1), 0.0) + watts
        elif instance not in macros:
            top_cells += watts
    missing = set(macros) - set(cells)
    if missing:
        raise Unreadable(f"{name}: macros missing from the cell report: {', '.join(sorted(missing))}")
    sram = sum(macros.values())
    total = sum(slices.values()) + top_cells + sram
    if abs(total - groups["Total"]) > 0.001 * groups["Total"]:
        raise Unreadable(f"{name}: the cells add up to {total * 1e3:.3f} mW, the report's total is "
                         f"{groups['Total'] * 1e3:.3f} mW")
    if abs(sram - groups["Macro"]) > 0.001 * max(groups["Macro"], 1e-6):
        raise Unreadable(f"{name}: the macros add up to {sram * 1e3:.3f} mW, the report's Macro row is "
                         f"{groups['Macro'] * 1e3:.3f} mW")

    # Count an SRAM as active when it has internal power in the window
    active = sum(1 for watts in internal.values() if watts > 0.0)
    estimate = sram * 1e3 + options.sram_mw * active
    slice_mw = sum(slices.values()) * 1e3
    top_mw = top_cells * 1e3
    common = {"run": name, "test": test, "seed": seed, "window_start_ns": f"{start:.0f}",
              "window_end_ns": f"{end:.0f}", "corner": settings["corner"],
              "parasitics": settings.get("parasitics", "none"), "activity": f"power/{name}.saif"}
    rows = [
        dict(common, level="merlin_slice", instances=len(slices), total_mw=slice_mw, cell_mw=slice_mw, macro_mw=0.0,
             active_srams=0, macro_estimate_mw=0.0),
        dict(common, level="merlin_oit", instances=1, total_mw=top_mw + sram * 1e3, cell_mw=top_mw,
             macro_mw=sram * 1e3, active_srams=active, macro_estimate_mw=estimate),
        dict(common, level="block", instances=1, total_mw=slice_mw + top_mw + sram * 1e3, cell_mw=slice_mw + top_mw,
             macro_mw=sram * 1e3, active_srams=active, macro_estimate_mw=estimate),
    ]
    busiest = max(slices.values()) * 1e3
    print(f"power: {name}: seed {seed}, window {start:.0f} to {end:.0f} ns, slices {slice_mw:.3f} mW "
          f"(busiest {busiest:.3f}), top cells {top_mw:.3f} mW, SRAMs {sram * 1e3:.3f} mW, {active} active")
    rows[0]["busiest_mw"] = busiest
    return rows


def write_slice_power(path, row, source, command):
    """Write the busiest slice's power of the full-load window as the top's
    setting for each slice in the drop analysis."""
    lines = [f"# Generated by {command} from {source}; do not edit",
             f"# The busiest slice's power in the block's full-load window: run {row['run']}, seed {row['seed']},",
             f"# {row['window_start_ns']} to {row['window_end_ns']} ns, {row['corner']} with extracted parasitics",
             "[power]",
             f"macro_mw.merlin_slice = {row['busiest_mw']:.3f}", ""]
    Path(path).write_text("\n".join(lines))


def write_rst(path, rows, options, source):
    """Write the summary as an included page of the integration notes."""
    labels = {name: label for name, _, label in RUNS}
    levels = {"merlin_slice": "eight slices", "merlin_oit": "top", "block": "block"}
    blocks = [row for row in rows if row["level"] == "block"]
    lines = [f".. Generated by {options.command} from {source}; do not edit", ""]

    # Runs, one row each
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - run", "     - testbench run", "     - seed",
              "     - window (ns)", "     - activity", "     - SRAMs accessed"]
    for row in blocks:
        lines += [f"   * - {labels[row['run']]}", f"     - ``+test={row['test']}``", f"     - {row['seed']}",
                  f"     - {row['window_start_ns']} to {row['window_end_ns']}", f"     - ``{row['activity']}``",
                  f"     - {row['active_srams']} of 8"]

    # Power by level
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - run", "     - level", "     - total (mW)",
              "     - standard cells (mW)", "     - SRAMs (mW)"]
    for row in rows:
        lines += [f"   * - {labels[row['run']]}", f"     - {levels[row['level']]}", f"     - {row['total_mw']:.3f}",
                  f"     - {row['cell_mw']:.3f}", f"     - {row['macro_mw']:.3f}"]

    corners = ", ".join(sorted({row["corner"] for row in rows}))
    estimates = ", ".join(f"{row['macro_estimate_mw']:.3f} mW at {labels[row['run']]}" for row in blocks)
    lines += ["", f"Power is taken at {corners} with the extracted parasitics of both levels. The SRAM column is "
              "the power of the SRAM's Liberty view. Counted as the specification counts them, with "
              f"{options.sram_mw:g} mW added for each SRAM accessed in the window, the SRAMs come to {estimates}.",
              ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="power of each level in the three testbench windows")
    parser.add_argument("--bench-logs", required=True, help="folder of the testbench logs RUN.log")
    parser.add_argument("--reports", required=True, help="folder of RUN.power.rpt, RUN.cells.rpt and RUN.macros.rpt")
    parser.add_argument("--package", required=True, help="hand-off folder, with the activity in power/RUN.saif")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="estimate added for each active SRAM")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--slice-power", required=True, help="sign-off setting of each slice's power at the top")
    parser.add_argument("--command", default="make handoff", help="command named in the marks")
    options = parser.parse_args()

    rows = []
    for name, window, _ in RUNS:
        try:
            rows += summarize(name, window, options)
        except (OSError, ValueError, Unreadable) as error:
            print(f"power: FAIL, {error}")
            return 2

    source = f"{options.bench_logs}, {options.reports} and {options.package}/power"
    with open(options.csv, "w", newline="") as out:
        out.write(f"# Generated by {options.command} from {source}; do not edit\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()
                             if key in COLUMNS})
    write_rst(options.rst, rows, options, source)
    full_load = [row for row in rows if row["run"] == "workload" and row["level"] == "merlin_slice"]
    write_slice_power(options.slice_power, full_load[0], source, options.command)
    print(f"power: wrote {options.csv}, {options.rst} and {options.slice_power}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
