#!/usr/bin/env python3
"""Split a block's standard-cell power into where it goes.

Reads the power analysis's report by instance twice, once with the
extracted wires of both levels and once without wires, and the final
netlists of both levels. Each instance's switching power is that of the net
that it drives; without wires it is that of the pins on the net alone, so
the difference is the wire's. Clock nets' pin power is shared between
register clock pins and the tree's own cells by the pins' capacitance in
the Liberty views. Combinational cells are given to the units whose
registers their outputs reach, shared equally where they reach several.

Fails on an instance that the reports hold and the netlists do not, and on
a report line that it cannot read.
"""

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gated_share import expand, read_modules  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
INPUT_PINS_OF_FLOP = {"D", "SI", "SE"}
GROUPS = [
    ("clock", "clock network: tree buffers, clock gates, tree wire"),
    ("clock_pins", "register clock pins on the tree's nets"),
    ("registers", "register internal and output pins"),
    ("logic", "combinational logic, by unit"),
    ("repair", "repair buffers (slew, load, setup, ports), by unit"),
    ("hold", "hold buffers on functional paths"),
    ("scan_hold", "hold buffers on the scan stitch"),
    ("spares", "spare cells and revision ties"),
    ("wire", "signal wire"),
]
REPAIR_NAMES = ("rebuffer", "load_slew", "fanout", "remap", "max_length", "split", "wire", "input", "output")


def read_report(path):
    """Return {instance: (internal, switching, leakage)} in watts."""
    cells = {}
    bad = 0
    for line in open(path):
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            values = tuple(float(value) for value in fields[:3])
        except ValueError:
            continue
        cells[fields[4].replace("\\", "")] = values
    if not cells:
        sys.exit(f"power_split: no instance lines in {path}")
    return cells


def read_pin_caps(liberty_files):
    caps = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
                if match and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(match.group(1))
    return caps


def level_graph(module):
    """Masters, output nets and the loads of each net bit of one module."""
    master = {}
    output_net = {}
    loads = defaultdict(list)
    for cell, instance, connections in module.instances:
        master[instance] = cell
        for pin, expression in connections.items():
            bits = expand(module, expression)
            if len(bits) != 1:
                # A bus pin of a block or macro
                for bit in bits:
                    loads[bit].append((instance, pin))
                continue
            bit = bits[0]
            if pin in ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"):
                output_net.setdefault(instance, bit)
            else:
                loads[bit].append((instance, pin))
    return master, output_net, loads


def unit_of_register(name):
    name = name.split("$")[0]
    return name.split(".")[0] if "." in name else "ports and control"


def attribute_units(master, output_net, loads, ports):
    """Units reached by each instance's output, through combinational cells."""
    reached = {}
    sys.setrecursionlimit(1000000)

    def net_units(bit, stack):
        if bit in reached:
            return reached[bit]
        if bit in stack:
            return frozenset()
        stack.add(bit)
        units = set()
        for instance, pin in loads.get(bit, []):
            cell = master.get(instance, "")
            if FLOP.match(cell):
                units.add(unit_of_register(instance))
            elif GATE.match(cell):
                units.add(unit_of_register(instance))
            elif instance in output_net:
                units |= net_units(output_net[instance], stack)
            else:
                units.add("blocks and macros")
        if bit.split("[")[0] in ports and not units:
            units.add("output ports")
        stack.discard(bit)
        reached[bit] = frozenset(units)
        return reached[bit]

    result = {}
    for instance, bit in output_net.items():
        result[instance] = net_units(bit, set()) or frozenset({"unloaded"})
    return result


def scan_stitch(master, output_net, loads):
    """Instances whose output reaches a register's scan input through buffers alone."""
    found = set()
    for instance, bit in output_net.items():
        if not re.match(r"^(BUF|HB|INV)", master.get(instance, "")):
            continue
        frontier = [bit]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                cell = master.get(load, "")
                if FLOP.match(cell) and pin == "SI":
                    found.add(instance)
                elif re.match(r"^(BUF|HB|INV)", cell) and load in output_net:
                    frontier.append(output_net[load])
    return found


def classify(level, instance, graphs, units, stitch):
    """Group and units of one instance, or None for a macro or a block."""
    master, output_net, loads = graphs[level]
    cell = master.get(instance)
    if cell is None:
        return None
    leaf = instance.split(".")[-1]
    if leaf.startswith("spare") or TIE.match(cell):
        return "spares", ("",)
    if cell.startswith(("BUF", "INV", "HB")) and leaf.startswith("clk") or GATE.match(cell):
        return "clock", ("",)
    if FLOP.match(cell):
        return "registers", ("",)
    if leaf.startswith("hold"):
        return ("scan_hold" if instance in stitch[level] else "hold"), ("",)
    reached = sorted(units[level].get(instance, frozenset({"unloaded"})))
    return ("repair" if leaf.startswith(REPAIR_NAMES) else "logic"), tuple(reached)


def register_share(level, instance, graphs, caps):
    """Share of a clock net's pin capacitance that is register clock pins."""
    master, output_net, loads = graphs[level]
    register_cap = other_cap = 0.0
    for load, pin in loads.get(output_net.get(instance), []):
        cap = caps.get((master.get(load, ""), pin), 0.0)
        if FLOP.match(master.get(load, "")):
            register_cap += cap
        else:
            other_cap += cap
    return register_cap / (register_cap + other_cap) if register_cap + other_cap else 0.0


def read_signoff_list(path):
    """Return {instance: (internal, switching, leakage)} from an instance list."""
    cells = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                cells[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]))
            except (KeyError, ValueError):
                sys.exit(f"power_split: unread line in {path}: {row}")
    if not cells:
        sys.exit(f"power_split: no instances in {path}")
    return cells


def write_rst(path, totals, block, title, slice_label):
    def value(level, group, unit=None):
        return sum(v for k, v in totals.items()
                   if k[0] in level and k[1] == group and (unit is None or k[2] == unit)) * 1e3

    with open(path, "w") as out:
        out.write(f".. Generated by scripts/power_split.py from {title}; do not edit\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write(f"   * - group\n     - {slice_label} (mW)\n     - top (mW)\n     - block (mW)\n     - share\n")
        for group, label in GROUPS:
            both = value(("slice", "top"), group)
            out.write(f"   * - {label}\n     - {value(('slice',), group):.3f}\n     - {value(('top',), group):.3f}\n"
                      f"     - {both:.3f}\n     - {100 * both / (block * 1e3):.1f}%\n")
        out.write(f"   * - standard cells\n     - {sum(v for k, v in totals.items() if k[0] == 'slice') * 1e3:.3f}\n"
                  f"     - {sum(v for k, v in totals.items() if k[0] == 'top' and k[1] != 'sram') * 1e3:.3f}\n"
                  f"     - {block * 1e3:.3f}\n     - 100%\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - level\n     - unit\n     - logic (mW)\n     - repair buffers (mW)\n")
        units = sorted({(k[0], k[2]) for k in totals if k[1] in ("logic", "repair")},
                       key=lambda key: -(value((key[0],), "logic", key[1]) + value((key[0],), "repair", key[1])))
        for level, unit in units:
            logic = value((level,), "logic", unit)
            repair = value((level,), "repair", unit)
            if logic + repair < 0.005:
                continue
            out.write(f"   * - {slice_label if level == 'slice' else 'top'}\n     - {unit}\n"
                      f"     - {logic:.3f}\n     - {repair:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", help="the package's report by instance, with wires")
    parser.add_argument("--cells-nowire", help="the same report without wires")
    parser.add_argument("--signoff-slice", help="the sign-off command's instance list of one slice")
    parser.add_argument("--signoff-top", help="the sign-off command's instance list of the top")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", help="write the split as reStructuredText tables")
    parser.add_argument("--title", default="", help="what was read, for the tables' note")
    parser.add_argument("--slice-label", default="eight slices", help="what the slice column holds")
    args = parser.parse_args()
    package = bool(args.cells and args.cells_nowire)
    if not package and not (args.signoff_slice and args.signoff_top):
        sys.exit("power_split: give --cells and --cells-nowire, or --signoff-slice and --signoff-top")

    caps = read_pin_caps(args.liberty)
    levels = {
        "slice": read_modules(args.slice_netlist)["merlin_slice"],
        "top": read_modules(args.top_netlist)["merlin_oit"],
    }
    graphs = {name: level_graph(module) for name, module in levels.items()}
    units = {name: attribute_units(*graphs[name], levels[name].ports) for name in levels}
    stitch = {name: scan_stitch(*graphs[name]) for name in levels}

    # Instances by level, with and without wires
    rows = []
    if package:
        with_wire = read_report(args.cells)
        without_wire = read_report(args.cells_nowire)
        for path, values in with_wire.items():
            level, instance = ("slice", path.split("/", 1)[1]) if path.startswith("u_slice") else ("top", path)
            rows.append((level, instance, values, without_wire.get(path, (0.0, 0.0, 0.0))[1]))
    else:
        for level, path in (("slice", args.signoff_slice), ("top", args.signoff_top)):
            for instance, values in read_signoff_list(path).items():
                rows.append((level, instance, values, None))

    totals = defaultdict(float)
    missing = []
    for level, instance, (internal, switching, leakage), pins_only in rows:
        if "u_macro" in instance:
            totals[("top", "sram", "")] += internal + switching + leakage
            continue
        if instance.startswith("u_slice") and level == "top":
            continue
        found = classify(level, instance, graphs, units, stitch)
        if found is None:
            # Physical cells (taps, fill, row ends) are in no netlist and draw nothing
            if internal + switching + leakage > 0.0:
                missing.append(instance)
            continue
        group, reached = found
        own = internal + leakage
        if pins_only is None:
            # No wire split: the switching stays with its driver
            wire, pins_only = 0.0, switching
        else:
            wire = max(switching - pins_only, 0.0)
        if group == "clock":
            share = register_share(level, instance, graphs, caps)
            totals[(level, "clock", "")] += own + wire + pins_only * (1 - share)
            totals[(level, "clock_pins", "")] += pins_only * share
            continue
        totals[(level, "wire", "")] += wire
        for unit in reached:
            totals[(level, group, unit)] += (own + pins_only) / len(reached)
    if missing:
        sys.exit(f"power_split: {len(missing)} instances not in the netlists, first {missing[0]}")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "group", "unit", "mW"])
        for (level, group, unit), watts in sorted(totals.items()):
            writer.writerow([level, group, unit, f"{watts * 1e3:.4f}"])
    block = sum(value for key, value in totals.items() if key[1] != "sram")
    if args.rst:
        write_rst(args.rst, totals, block, args.title, args.slice_label)
    print(f"power_split: standard cells {block * 1e3:.3f} mW, SRAMs {totals[('top', 'sram', '')] * 1e3:.3f} mW")
    for group, label in GROUPS:
        for level in ("slice", "top"):
            value = sum(v for k, v in totals.items() if k[0] == level and k[1] == group)
            print(f"  {level:5s} {label:60s} {value * 1e3:8.3f} mW")


if __name__ == "__main__":
    main()
