#!/usr/bin/env python3
# Floorplan and scan checks of the placed design

import argparse
import re
import sys
import tomllib
from pathlib import Path

SLICE_UTILIZATION = 0.56
SLICE_UTILIZATION_TOLERANCE = 0.01
SLICE_ASPECT = 1.5
SLICE_ASPECT_TOLERANCE = 0.01
SLICE_PIN_LAYERS = {"M3", "M5"}
SLICE_SUPPLY_LAYER = "M6"
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
MAX_CHANNEL = 10.0
MIN_MACRO_HALO = 1.0
MAX_CHAIN_LENGTH = 1000
SLICE_CHAINS = 4
TOP_CORE_CHAINS = range(32, 39)
TOP_RING_CHAINS = range(39, 40)
SCAN_FLOP = re.compile(r"^SDFH")
# Buffers and inverters that repair may put on a chain, the clock
# inverters (CKINVDC) among them
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
SYNC_FIRST_STAGE = re.compile(r"\.first\$")
MACRO_MASTER = "fakeram_256x128"
SLICE_MASTER = "merlin_slice"

# Slice interfaces in data-flow order along the spine edge
INTERFACES = [
    ("fragments", ("frag_",)),
    ("fill", ("fill_",)),
    ("evict", ("evict_",)),
    ("results", ("resolve_", "result_")),
    ("control", ("clk", "rst_n", "cfg_", "event_", "status_")),
    ("test", ("scan_",)),
]
WEST_PORTS = ("frag_", "clk", "rst_n", "ring_", "scan_")
EAST_PORTS = ("result_",)


class Report:
    def __init__(self):
        self.failures = 0
        self.count = 0
        self.failed = []

    def check(self, name, ok, detail=""):
        self.count += 1
        if not ok:
            self.failures += 1
            self.failed.append(name)
        print(f"check: {name:<44} {'PASS' if ok else 'FAIL'}  {detail}")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layer_blockages": [], "placement_blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient, status)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][unescape(match.group(1))] = (match.group(2), None, None, None, "UNPLACED")
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"USE (\S+)", statement)
        design["pins"][name] = {
            "layers": {shape[0] for shape in shapes},
            "shapes": [(shape[0], *(int(v) for v in shape[1:])) for shape in shapes],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in section("BLOCKAGES").split(";"):
        layer = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if layer:
            design["layer_blockages"].append((layer.group(1), *(int(v) for v in layer.groups()[1:])))
            continue
        placement = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if placement:
            design["placement_blockages"].append(tuple(int(v) for v in placement.groups()))
    for statement in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement)]
        design["nets"][unescape(match.group(1))] = connections
    return design


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not Path(path).exists():
            continue
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pin_x": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Read a file that the settings source from beside them in place of the
# line, as a grade's settings do with the design's
SOURCE_BESIDE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$")


def read_tcl_settings(path, depth=0):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
        elif (match := SOURCE_BESIDE.match(line.strip())) and depth < 4:
            values.update(read_tcl_settings(Path(path).parent / match.group(1), depth + 1))
    return values


def interface_of(port):
    base = port.split("[")[0]
    for name, prefixes in INTERFACES:
        if any(base == prefix or base.startswith(prefix) for prefix in prefixes):
            return name
    return None


# Follow a chain from its input port through SI pins, and any buffers or
# inverters that repair put between them, to its output port
def trace_chain(design, port_in, port_out):
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def reach(net):
        # scan inputs and ports that a net reaches through buffers
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and PASS_THROUGH.match(design["components"].get(inst, ("",))[0]):
                    output = pins_of.get(inst, {}).get("Y")
                    if output:
                        stack.append(output)
        return found

    nets_in = [net for net, connections in design["nets"].items() if ("PIN", port_in) in connections]
    if not nets_in:
        return None, f"{port_in} drives no net"
    net = nets_in[0]
    chain = []
    seen = set()
    while True:
        ends = reach(net)
        if ("PIN", port_out) in ends:
            return chain, ""
        scan_loads = [inst for inst, pin in ends if pin == "SI"]
        if len(scan_loads) != 1:
            return chain, f"net {net} after {len(chain)} flops reaches {len(scan_loads)} scan inputs"
        flop = scan_loads[0]
        if flop in seen:
            return chain, f"loop at {flop}"
        seen.add(flop)
        chain.append(flop)
        net = pins_of.get(flop, {}).get("QN") or pins_of.get(flop, {}).get("Q")
        if net is None:
            return chain, f"{flop} drives nothing"


# Find whether a port reaches a block pin, directly or through buffers
def block_connects(design, port, inst, pin):
    pins_of = {}
    for net, connections in design["nets"].items():
        for member, member_pin in connections:
            pins_of.setdefault(member, {})[member_pin] = net
    nets = {n for n, c in design["nets"].items() if ("PIN", port) in c}
    for _ in range(64):
        if any((inst, pin) in design["nets"][n] for n in nets):
            return True
        grown = set(nets)
        for net in nets:
            for member, member_pin in design["nets"][net]:
                if member != "PIN" and PASS_THROUGH.match(design["components"].get(member, ("",))[0]):
                    grown.update(v for k, v in pins_of.get(member, {}).items())
        if grown == nets:
            return False
        nets = grown
    return False


def box_of(design, macros, name):
    master, x, y, orient, _ = design["components"][name]
    width, height = macros[master]["size"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_settings(report, settings_dir, limits_dir, levels):
    for level, top_layer in zip(levels, (SLICE_TOP_LAYER, TOP_TOP_LAYER)):
        path = Path(settings_dir) / f"{level}.tcl"
        if not path.exists():
            report.check(f"{level} settings", False, f"{path} missing")
            continue
        try:
            settings = read_tcl_settings(path)
        except OSError as error:
            report.check(f"{level} settings", False, f"cannot read a file it sources: {error}")
            continue
        layer = settings.get("MAX_ROUTING_LAYER", ["?"])[0]
        report.check(f"{level} top routing layer", layer == top_layer, f"{layer}, target {top_layer}")
        low = settings.get("MIN_ROUTING_LAYER", ["?"])[0]
        report.check(f"{level} lowest routing layer", re.fullmatch(r"M[12]", low) is not None, low)
        limits = Path(limits_dir) / f"{level}.limits.toml"
        if limits.exists():
            routing = tomllib.loads(limits.read_text()).get("routing", {})
            report.check(f"{level} layer against the limits", routing.get("top_layer") == layer,
                         f"limits {routing.get('top_layer')}, settings {layer}")
        else:
            report.check(f"{level} layer against the limits", False, f"{limits} missing")


def check_slice(report, design, outline):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    frozen_die = [float(v) for v in outline["DIE_AREA"]]
    frozen_core = [float(v) for v in outline["CORE_AREA"]]
    report.check("slice outline frozen", all(abs(a - b) < 0.001 for a, b in zip(die, frozen_die)),
                 f"die {die[2]:.3f} x {die[3]:.3f} um")
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu, max(r[2] for r in rows) / dbu,
            (max(r[1] for r in rows) + 270) / dbu) if rows else (0, 0, 0, 0)
    report.check("slice core as frozen", all(abs(a - b) < 0.001 for a, b in zip(core, frozen_core)),
                 f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    area = float(outline["SLICE_SYNTH_CELL_AREA"][0])
    core_area = (frozen_core[2] - frozen_core[0]) * (frozen_core[3] - frozen_core[1])
    utilization = area / core_area
    report.check("slice utilization of first synthesis",
                 abs(utilization - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE,
                 f"{utilization * 100:.2f}%, target {SLICE_UTILIZATION * 100:.0f}%")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("slice aspect 3:2", abs(aspect / SLICE_ASPECT - 1) <= SLICE_ASPECT_TOLERANCE, f"{aspect:.4f}")

    # Pins on the spine edge, on M3 and M5, grouped by interface in order
    bottom = design["die"][1]
    wrong_edge, wrong_layer, no_group, supply = [], [], [], []
    order = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SLICE_SUPPLY_LAYER}:
                supply.append(name)
            continue
        x, y, _ = pin["place"]
        low = min(shape[2] for shape in pin["shapes"]) + y
        if low != bottom:
            wrong_edge.append(name)
        if not pin["layers"] <= SLICE_PIN_LAYERS:
            wrong_layer.append(name)
        group = interface_of(name)
        if group is None:
            no_group.append(name)
        else:
            order.append((x, group))
    signal_count = len(order) + len(no_group)
    report.check("slice pins on the spine edge", not wrong_edge, f"{signal_count - len(wrong_edge)} of {signal_count}"
                 + (f", off: {wrong_edge[:3]}" if wrong_edge else ""))
    report.check("slice pins on M3 and M5", not wrong_layer, f"off: {wrong_layer[:3]}" if wrong_layer else "")
    report.check("slice supply pins on M6", not supply and any(p["use"] == "POWER" for p in design["pins"].values()),
                 f"off: {supply}" if supply else "")
    report.check("slice pins belong to interfaces", not no_group, f"unknown: {no_group[:3]}" if no_group else "")
    sequence = []
    for _, group in sorted(order):
        if not sequence or sequence[-1] != group:
            sequence.append(group)
    expected = [name for name, _ in INTERFACES if name in sequence]
    report.check("slice interfaces in data-flow order", sequence == expected, " > ".join(sequence))

    # Every third M6 track left free for the top
    free = sorted(b[2] for b in design["layer_blockages"] if b[0] == "M6" and b[3] - b[1] == design["die"][2])
    steps = {b - a for a, b in zip(free, free[1:])}
    pitch = 64
    report.check("slice M6 tracks left to the top", bool(free) and min(steps, default=0) == 3 * pitch,
                 f"{len(free)} free tracks, least step {min(steps, default=0) / dbu:.3f} um")

    check_chains(report, design, "slice", [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(SLICE_CHAINS)])


def check_chains(report, design, level, ports):
    flops = {name for name, value in design["components"].items() if SCAN_FLOP.match(value[0])}
    stitched = set()
    for port_in, port_out in ports:
        chain, error = trace_chain(design, port_in, port_out)
        if chain is None:
            report.check(f"{level} chain {port_in}", False, error)
            continue
        ok = not error and 0 < len(chain) <= MAX_CHAIN_LENGTH and not SYNC_FIRST_STAGE.search(chain[-1])
        detail = error or f"{len(chain)} flops to {port_out}"
        if chain and SYNC_FIRST_STAGE.search(chain[-1]):
            detail += f", ends on synchroniser stage {chain[-1]}"
        report.check(f"{level} chain {port_in}", ok, detail)
        stitched.update(chain)
    missing = flops - stitched
    report.check(f"{level} every scan flop in a chain", not missing and bool(flops),
                 f"{len(stitched)} of {len(flops)}" + (f", left: {sorted(missing)[:2]}" if missing else ""))


def check_top(report, design, macros, spine):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    slices = {}
    for name, value in design["components"].items():
        if value[0] == SLICE_MASTER:
            slices[name] = value
    report.check("top has eight slices", sorted(slices) == [f"u_slice{i}" for i in range(8)], f"{len(slices)} found")
    if len(slices) != 8 or SLICE_MASTER not in macros:
        return
    boxes = {name: box_of(design, macros, name) for name in slices}

    # Rows, orientation and channels
    north = [boxes[f"u_slice{i}"] for i in range(4)]
    south = [boxes[f"u_slice{i}"] for i in range(4, 8)]
    report.check("north row west to east", all(a[0] < b[0] for a, b in zip(north, north[1:]))
                 and len({round(b[1], 3) for b in north}) == 1, "")
    report.check("south row west to east", all(a[0] < b[0] for a, b in zip(south, south[1:]))
                 and len({round(b[1], 3) for b in south}) == 1, "")
    spine_low = max(b[3] for b in south)
    spine_high = min(b[1] for b in north)
    report.check("spine between the rows", spine_high > spine_low, f"{spine_low:.3f} to {spine_high:.3f} um")
    expected = {0: "N", 1: "FN", 2: "N", 3: "FN", 4: "FS", 5: "S", 6: "FS", 7: "S"}
    wrong = [f"u_slice{i} {slices[f'u_slice{i}'][3]}" for i in range(8) if slices[f"u_slice{i}"][3] != expected[i]]
    report.check("slice orientations", not wrong, ", ".join(wrong) if wrong else "north R0/MY, south MX/MXY")
    channels = [b[0] - a[2] for row in (north, south) for a, b in zip(row, row[1:])]
    report.check("channels between slices", all(0 < c <= MAX_CHANNEL for c in channels),
                 f"{min(channels):.3f} to {max(channels):.3f} um, limit {MAX_CHANNEL}")

    # Macros in the spine, by bank, in pairs facing a shared channel
    macro_names = sorted(n for n, v in design["components"].items() if v[0] == MACRO_MASTER)
    report.check("top has eight macros", len(macro_names) == 8, f"{len(macro_names)} found")
    fixed = [n for n in macro_names if design["components"][n][4] != "FIXED"]
    report.check("macros fixed", not fixed, f"not fixed: {fixed}" if fixed else "")
    inside = [n for n in macro_names if not (spine_low <= box_of(design, macros, n)[1]
                                             and box_of(design, macros, n)[3] <= spine_high)]
    report.check("macros in the spine", not inside, f"outside: {inside}" if inside else "")
    lef_pins_left = macros[MACRO_MASTER]["pin_x"] and max(macros[MACRO_MASTER]["pin_x"]) < 1.0
    boundaries = [(north[0][2] + north[1][0]) / 2, (north[2][2] + north[3][0]) / 2]
    for bank, boundary in enumerate(boundaries):
        members = sorted((n for n in macro_names if f"g_bank[{bank}]" in n), key=lambda n: box_of(design, macros, n)[0])
        if len(members) != 4:
            report.check(f"bank {bank} macros", False, f"{len(members)} found")
            continue
        left = box_of(design, macros, members[0])[0]
        right = box_of(design, macros, members[-1])[2]
        report.check(f"bank {bank} across its column boundary", left < boundary < right,
                     f"{left:.3f} to {right:.3f} um around {boundary:.3f}")
        for pair in range(2):
            first, second = members[2 * pair], members[2 * pair + 1]
            orient_first = design["components"][first][3]
            orient_second = design["components"][second][3]
            # LEF pins on the left edge: the west macro is flipped to face east.
            facing = lef_pins_left and orient_first == "FN" and orient_second == "N"
            gap = box_of(design, macros, second)[0] - box_of(design, macros, first)[2]
            report.check(f"bank {bank} pair {pair} pins face their channel", facing and gap > 0,
                         f"{orient_first} | {gap:.3f} um | {orient_second}")

    # Keep-outs around every macro
    blockages = [tuple(v / dbu for v in b) for b in design["placement_blockages"]]
    bare = []
    for name in macro_names:
        box = box_of(design, macros, name)
        halo = (box[0] - MIN_MACRO_HALO, box[1] - MIN_MACRO_HALO, box[2] + MIN_MACRO_HALO, box[3] + MIN_MACRO_HALO)
        if not any(b[0] <= halo[0] + 1e-6 and b[1] <= halo[1] + 1e-6 and b[2] >= halo[2] - 1e-6
                   and b[3] >= halo[3] - 1e-6 for b in blockages):
            bare.append(name)
    report.check("keep-outs around macros", not bare, f"at least {MIN_MACRO_HALO} um" + (f", none: {bare[:2]}" if bare else ""))

    # Ports on their edges
    west, east, stray = [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        x = pin["place"][0] / dbu
        if name.startswith(EAST_PORTS):
            (east if abs(x - die[2]) < 1.0 else stray).append(name)
        elif name.split("[")[0] in ("clk", "rst_n") or name.startswith(WEST_PORTS):
            (west if abs(x - die[0]) < 1.0 else stray).append(name)
        else:
            stray.append(name)
    report.check("top ports on the west and east edges", not stray,
                 f"{len(west)} west, {len(east)} east" + (f", off: {stray[:3]}" if stray else ""))
    if spine:
        low, high = spine
        outside = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["place"]
                   and not low <= p["place"][1] / dbu <= high]
        report.check("top ports within the spine", not outside, f"off: {outside[:3]}" if outside else "")

    # Chains: four through each slice, then the top's own per clock domain
    missing = []
    for chain in range(8 * SLICE_CHAINS):
        inst = f"u_slice{chain // SLICE_CHAINS}"
        index = chain % SLICE_CHAINS
        if not block_connects(design, f"scan_in[{chain}]", inst, f"scan_in[{index}]"):
            missing.append(f"scan_in[{chain}]")
        if not block_connects(design, f"scan_out[{chain}]", inst, f"scan_out[{index}]"):
            missing.append(f"scan_out[{chain}]")
    report.check("slice chains reach their top ports", not missing, f"{len(missing)} open" if missing else "32 chains")
    check_chains(report, design, "top", [(f"scan_in[{c}]", f"scan_out[{c}]") for c in list(TOP_CORE_CHAINS)
                                         + list(TOP_RING_CHAINS)])


def run(args):
    report = Report()
    check_settings(report, args.settings, args.limits, (args.slice_level, args.top_level))
    outline_path = Path(args.settings) / f"{args.slice_level}.outline.tcl"
    if args.slice_def:
        if not Path(args.slice_def).exists() or not outline_path.exists():
            report.check("slice layout", False, f"{args.slice_def} or {outline_path} missing")
        else:
            print(f"check: reading {args.slice_def}")
            check_slice(report, read_def(args.slice_def), read_tcl_settings(outline_path))
    if args.top_def:
        if not Path(args.top_def).exists():
            report.check("top layout", False, f"{args.top_def} missing")
        else:
            print(f"check: reading {args.top_def}")
            macros = read_lef_macros(args.lef)
            outline = read_tcl_settings(args.top_outline) if args.top_outline and Path(args.top_outline).exists() else {}
            spine = [float(v) for v in outline.get("SPINE_AREA", [])]
            check_top(report, read_def(args.top_def), macros, (spine[1], spine[3]) if spine else None)
    print(f"check: {report.count - report.failures} of {report.count} items met, {report.failures} missed")
    return report


def selftest(folder):
    failures = 0
    cases = sorted(Path(folder).glob("*/case.toml"))
    for case in cases:
        spec = tomllib.loads(case.read_text())
        base = case.parent
        args = argparse.Namespace(
            settings=str(base / spec.get("settings", "settings")),
            limits=str(base / spec["limits"]) if "limits" in spec else "signoff",
            slice_level=spec.get("slice_level", "merlin_slice"), top_level=spec.get("top_level", "merlin_oit"),
            slice_def=str(base / spec["slice_def"]) if "slice_def" in spec else None,
            top_def=None, lef=[], top_outline=None)
        print(f"selftest: {base.name}: {spec['reason']}")
        failed = run(args).failed
        expected = spec["failures"]
        if not failed or sorted(failed) != sorted(expected):
            print(f"selftest: {base.name} failed on {failed}, expected {expected}")
            failures += 1
        else:
            print(f"selftest: {base.name} failed as expected, on {len(failed)} checks")
    print(f"selftest: {len(cases) - failures} of {len(cases)} bad inputs caught")
    return 1 if failures or not cases else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--limits", default="signoff")
    parser.add_argument("--slice-level", default="merlin_slice", help="name of the slice's settings and limits")
    parser.add_argument("--top-level", default="merlin_oit", help="name of the top's settings and limits")
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--top-outline")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    return 1 if run(args).failures else 0


if __name__ == "__main__":
    sys.exit(main())
