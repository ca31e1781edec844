#!/usr/bin/env python3
"""Metal-only ECO plan of the 800 MHz top: the merged flag, set by tile, from spare cells"""

import argparse
import glob
import gzip
import itertools
import json
import math
import random
import re
import sys

LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")

# Longest stretch of the flag's reset wire that one spare buffer drives, in
# um of Manhattan distance: about 24 fF of wire and pin, at the 0.245 fF/um
# that one buffer over 186 um drove. One buffer over those 186 um had a
# slew of 379 ps at its output and 557 ps at the far end, over the
# library's 320 ps.
MAX_STRETCH = 100.0

# The same for tile_done, whose stretches run in the band between the
# banks. Stretches of 74 and 75 um there, routed round the SRAM macros,
# reached 321 and 331 ps.
DONE_STRETCH = 60.0


def fail(message):
    print(f"eco plan: {message}")
    sys.exit(2)


# Cell functions from the kit's Liberty, by cell name without its flavour
def read_functions(liberty_dir):
    cells = {}
    for group in LIBERTY_GROUPS:
        paths = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if not paths:
            fail(f"no {group} Liberty in {liberty_dir}")
        opener = gzip.open if paths[0].endswith(".gz") else open
        with opener(paths[0], "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                depth, index = 1, pin.end()
                while depth and index < len(body):
                    depth += {"{": 1, "}": -1}.get(body[index], 0)
                    index += 1
                block = body[pin.end():index]
                direction = re.search(r'direction\s*:\s*"?(\w+)', block)
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def python_expression(function):
    for old, new in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or "), ("^", " != ")):
        function = function.replace(old, new)
    return function


class Netlist:
    """A flat netlist with cell functions, placement and connectivity"""

    def __init__(self, verilog, functions):
        self.functions = functions
        self.cells = {}
        text = open(verilog).read()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.cells[name.lstrip("\\")] = [master, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            library = self.functions.get(kind(master))
            for pin, net in pins.items():
                if not net:
                    continue
                if library and library.get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        library = self.functions.get(kind(self.cells[name][0]))
        if not library:
            return None
        outputs = [pin for pin, (direction, _) in library.items() if direction == "output"]
        if any(library[pin][1] is None or "IQ" in library[pin][1] for pin in outputs):
            return None
        return library

    def support(self, net, limit=24):
        seen, sources = set(), set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            library = self.combinational(driver[0]) if driver else None
            if library is None:
                sources.add(current)
                if len(sources) > limit:
                    raise ValueError(f"{net} has more than {limit} sources")
                continue
            pins = self.cells[driver[0]][1]
            stack.extend(pins[pin] for pin, (direction, _) in library.items() if direction == "input")
        return sorted(sources)

    def value(self, net, start, memo):
        if net in start:
            return start[net]
        if net not in memo:
            name, pin = self.driver[net]
            library = self.combinational(name)
            pins = self.cells[name][1]
            inputs = {p: self.value(pins[p], start, memo) for p, (d, _) in library.items() if d == "input"}
            memo[net] = bool(eval(python_expression(library[pin][1]), {}, inputs))
        return memo[net]

    def output_net(self, name):
        master, pins = self.cells[name]
        library = self.functions[kind(master)]
        return [net for pin, net in pins.items() if library.get(pin, (None,))[0] == "output"][0]


# Placement from the DEF's components, in um
def read_places(def_path, wanted):
    places = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        entry = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             entry, re.S)
            entry = ""
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# Each line of the DEF's NETS section, with the net that it belongs to
def net_lines(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        net = None
        for line in handle:
            if line.startswith("END NETS"):
                return
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1).replace("\\", "")
            yield net, line


# Highest metal of each routed net, from its wires and vias
def top_layers(def_path):
    tops = {}
    for net, line in net_lines(def_path):
        levels = [int(level) for level in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", line)]
        levels += [max(int(a), int(b)) for a, b in re.findall(r"\)\s+VIA(\d)(\d)\b", line)]
        if levels:
            tops[net] = max(tops.get(net, 0), *levels)
    return tops


# Nets other than the changed ones whose M1 or M2 wires or vias lie over the
# used cells. They take the pin tracks of those cells, so the router gets
# them too.
def neighbours(def_path, boxes, layers=("M1", "M2")):
    return set().union(*neighbours_by_box(def_path, boxes, layers))


# The same, for each box apart, in one pass over the DEF
def neighbours_by_box(def_path, boxes, layers=("M1", "M2")):
    found = [set() for _ in boxes]
    for net, line in net_lines(def_path):
        statement = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
        if not statement or statement.group(1) not in layers:
            continue
        xs, ys = [], []
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement.group(2)):
            x = x if px == "*" else int(px) / 1000.0
            y = y if py == "*" else int(py) / 1000.0
            xs.append(x)
            ys.append(y)
        if not xs:
            continue
        for index, (left, bottom, right, top) in enumerate(boxes):
            if min(xs) <= right and max(xs) >= left and min(ys) <= top and max(ys) >= bottom:
                found[index].add(net)
    return found


def read_spare_plan(path):
    text = open(path).read()
    cells = re.findall(r"\{(spare_\d+_\w+) (\S+) (\d+) (\d+) (\w+) (spare_\d+) (\w+)\}", text)
    partners = re.findall(r"\{\{(\S+)\} \d+ \d+ (spare_revision_\d+) (\S+) \d+ \w+\}", text)
    groups = {}
    for name, master, x, y, _, group, role in cells:
        groups.setdefault(group, {})[role] = (name, int(x) / 1000.0, int(y) / 1000.0)
    return groups, {tie.replace("\\", ""): partner for tie, partner, _ in partners}


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# Length of a routed connection between two places, in um
def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the spare plan as placed")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--top-layer", type=int, default=5, help="highest metal that the stage may change")
    parser.add_argument("--out", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--record", required=True, help="JSON record of cells and nets")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, read_functions(options.liberty_dir))
    groups, partners = read_spare_plan(options.spares)
    print(f"eco plan: {len(netlist.cells)} cells, {len(groups)} spare groups")

    # Registers by name, which synthesis kept
    def register(prefix):
        found = [name for name in netlist.cells if name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}")
        return found[0]

    registers = "u_ring_node.u_registers."
    merge_sum = [register(f"{registers}merge_sum[{bit}]") for bit in range(4)]
    result_bit = register(f"{registers}access_result[2]")
    acknowledge = register(f"{registers}access_ack")
    request = register("u_ring_node.u_request_sync.second")
    write = register("u_ring_node.u_stop.access_write")
    data_bit = register("u_ring_node.u_stop.access_data[2]")
    number = [register(f"u_ring_node.u_stop.access_register[{bit}]") for bit in range(8)]
    core_reset = register("u_clock_reset.u_core_reset.second")
    finished = register("u_layer_store.finished")
    resolved_seen = [register(f"u_layer_store.resolved_seen[{slice_index}]") for slice_index in range(8)]
    resolve_mask = [register(f"u_layer_store.resolve_mask[{slice_index}]") for slice_index in range(8)]
    event_tile = register("u_collector.event_tile")

    def low(name):
        return netlist.cells[name][1]["QN"]

    # Register values behind each QN net, and the ports
    variables = {low(name): name for name in merge_sum + [acknowledge, request, write, data_bit, core_reset] + number
                 + [finished, event_tile] + resolved_seen + resolve_mask}
    variables.update({"rst_n": "rst_n", "scan_mode": "scan_mode"})

    def state(start):
        value = {name: not start[net] for net, name in variables.items() if net not in ("rst_n", "scan_mode")}
        value["rst_n"], value["scan_mode"] = start["rst_n"], start["scan_mode"]
        return value

    def access(v):
        return v[request] and not v[acknowledge]

    def register_two(v):
        return sum(int(v[name]) << bit for bit, name in enumerate(number)) == 2

    def in_reset(v):
        return not (v["rst_n"] if v["scan_mode"] else v[core_reset])

    def tile_done(v):
        return v[finished] and all(v[seen] or not v[mask] for seen, mask in zip(resolved_seen, resolve_mask))

    # Find every net near the registers with a wanted function, over random
    # states of the variables
    draws = [{net: random.Random(seed * 7919 + i).random() < 0.5 for i, net in enumerate(sorted(variables))}
             for seed in range(400)]

    # Half of these draws more end the tile, which a uniform draw does in one
    # case of 40
    bias = random.Random(11)
    for draw in draws[::2]:
        draw[low(finished)] = False
        for seen in resolved_seen:
            draw[low(seen)] = bias.random() < 0.1
    wanted = {
        "access_low": lambda v: not access(v),
        "register_two_low": lambda v: not register_two(v),
        "reset_high": in_reset,
        "tile_done_low": lambda v: not tile_done(v),
        "event_tile_low": lambda v: not v[event_tile],
    }
    candidates = {name: [] for name in wanted}
    frontier, seen = set(variables), set(variables)
    for _ in range(12):
        following = set()
        for net in frontier:
            for name, _ in netlist.loads.get(net, []):
                if netlist.combinational(name) is None:
                    continue
                output = netlist.output_net(name)
                if output in seen:
                    continue
                seen.add(output)
                try:
                    sources = netlist.support(output, limit=18)
                except (ValueError, KeyError):
                    continue
                if not set(sources) <= set(variables):
                    continue
                following.add(output)
                values = [netlist.value(output, draw, {}) for draw in draws]
                for function_name, function in wanted.items():
                    if all(value == function(state(draw)) for value, draw in zip(values, draws)):
                        candidates[function_name].append(output)
        frontier = following
    candidates["event_tile_low"].append(low(event_tile))
    for function_name, nets in candidates.items():
        print(f"eco plan: {len(nets)} nets carry {function_name}")
        if not nets:
            fail(f"no net carries {function_name}")

    # Groups: the one nearest the merge sum for the flag, the one nearest the
    # answer register for the decode and the read path
    wanted_places = set(merge_sum + [result_bit, write, data_bit])
    for nets in candidates.values():
        wanted_places.update(netlist.driver[net][0] for net in nets)
    places = read_places(options.def_path, wanted_places)

    def centre(names):
        points = [places[name] for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def group_place(group):
        return groups[group]["flop"][1:]

    # A net that is routed again loses its wires above the stage's top layer,
    # so taps are taken from nets that stay below it where there is one
    tops = top_layers(options.def_path)

    def low_enough(net):
        return tops.get(net, 0) <= options.top_layer

    flag_group = min(groups, key=lambda g: distance(group_place(g), centre(merge_sum)))
    decode_group = min((g for g in groups if g != flag_group),
                       key=lambda g: distance(group_place(g), centre([result_bit, write, data_bit])))
    print(f"eco plan: flag in {flag_group} at {group_place(flag_group)}, "
          f"decode in {decode_group} at {group_place(decode_group)}")

    def nearest(function_name, group):
        return min([net for net in candidates[function_name] if low_enough(net)] or candidates[function_name],
                   key=lambda net: distance(places[netlist.driver[net][0]], group_place(group)))

    access_low = nearest("access_low", decode_group)
    register_two_low = nearest("register_two_low", decode_group)

    sizes = read_sizes(options.lef)

    # The tile's merges and the resolved tile's merges take the flops of the
    # two free groups nearest the flag's, which share its reset through its
    # spare buffer. A group is passed over where a net over its used cells,
    # or the gated leaf that its flop leaves, runs above the top layer.
    tile_roles = ("flop", "aoi21", "ao22", "nor2")
    resolved_roles = ("flop", "inv", "inv_mux", "nor2", "ao22", "nand2", "aoi21", "buf")
    used_roles = sorted(set(tile_roles) | set(resolved_roles))
    taken = {flag_group, decode_group}
    near_order = sorted((g for g in groups if g not in taken and all(role in groups[g] for role in used_roles)),
                        key=lambda g: distance(group_place(g), group_place(flag_group)))

    def role_box(group, role):
        name, x, y = groups[group][role]
        width, height = sizes[netlist.cells[name][0]]
        return (x, y, x + width, y + height)

    # Groups whose cells of the given roles, and the gated leaf that their
    # flop leaves, lie under no net above the top layer
    def clear_groups_of(candidates, roles):
        near = neighbours_by_box(options.def_path, [role_box(g, role) for g in candidates for role in roles])
        clear = []
        for index, group in enumerate(candidates):
            nets = set().union(*near[index * len(roles):(index + 1) * len(roles)])
            nets.add(netlist.cells[groups[group]["flop"][0]][1].get("CLK", ""))
            if all(low_enough(net) for net in nets - {"", "VDD", "VSS"}):
                clear.append(group)
        return clear

    clear_groups = clear_groups_of(near_order, used_roles)
    if len(clear_groups) < 2:
        fail("fewer than two free spare groups clear of nets above the top layer")
    tile_group, resolved_group = clear_groups[:2]
    event_low = nearest("event_tile_low", resolved_group)
    print(f"eco plan: tile merges in {tile_group} at {group_place(tile_group)}, resolved tile in "
          f"{resolved_group} at {group_place(resolved_group)}, event_tile from {event_low}")

    # The reset reaches the flag through the spare buffer of a free group
    # beside the reset net that it taps: that net gains one buffer input and
    # a short stub, and the buffer drives the long wire to the flag's group.
    # A tap that carried the wire itself slowed the net's own reset loads.
    # The pair is the free buffer and low enough reset net that lie closest,
    # measured to the net's driver and loads. A buffer under another net's M1
    # or M2 wires that also runs above M6 is passed over, since that net
    # would be routed again and lose its upper wires.
    reset_nets = [net for net in candidates["reset_high"] if low_enough(net)]
    if not reset_nets:
        fail("no reset net routed low enough to tap")
    reset_cells = {name for net in reset_nets for name, _ in netlist.loads.get(net, [])}
    places.update(read_places(options.def_path, reset_cells - set(places)))

    def buffer_box(group):
        name, x, y = groups[group]["buf"]
        width, height = sizes[netlist.cells[name][0]]
        return (x, y, x + width, y + height)

    free_groups = [g for g in groups if g not in (flag_group, decode_group, tile_group, resolved_group)
                   and "buf" in groups[g]]
    near_buffers = neighbours_by_box(options.def_path, [buffer_box(g) for g in free_groups])
    free_groups = [g for g, near in zip(free_groups, near_buffers)
                   if all(tops.get(net, 0) <= options.top_layer + 1 for net in near)]
    if not free_groups:
        fail("no free spare buffer clear of nets above the top layer")

    def tap_length(net, group):
        buffer = groups[group]["buf"][1:]
        ends = [netlist.driver[net][0]] + [name for name, _ in netlist.loads.get(net, [])]
        return min(distance(places[name], buffer) for name in ends if name in places)

    # Spare buffers carry a signal to a group in stretches of at most a given
    # length: the fewest free buffers, and of those the shortest wire.
    def carry(start, target, usable, limit):
        def place_of(group):
            return group_place(target) if group == target else groups[group]["buf"][1:]

        best = {start: (1, 0.0, [start])}
        queue = [(1, 0.0, start)]
        while queue:
            queue.sort()
            count, length, group = queue.pop(0)
            if group == target:
                break
            if (count, length) > best[group][:2]:
                continue
            for following in usable + [target]:
                step = manhattan(place_of(group), place_of(following))
                if following == group or step > limit:
                    continue
                key = (count + (following != target), length + step)
                if following not in best or key < best[following][:2]:
                    best[following] = (*key, best[group][2] + [following])
                    queue.append((*key, following))
        if target not in best:
            fail(f"no chain of free spare buffers with stretches of at most {limit} um reaches {target}")
        chain = best[target][2][:-1]
        stretches = [manhattan(groups[a]["buf"][1:], groups[b]["buf"][1:]) for a, b in zip(chain, chain[1:])]
        stretches.append(manhattan(groups[chain[-1]]["buf"][1:], group_place(target)))
        return chain, stretches

    # tile_done is registered in the spare flop of the free group nearest
    # the tapped net, whose NOR2 adds the synchronous reset. The registered
    # copy leaves on the group's own buffer and is carried in stretches to
    # the resolved tile's group, whose buffer takes it on to the tile's
    # group, so the long wire from the layer store has a whole cycle. Carried
    # unregistered through five buffers, the tile flop's setup missed by
    # 0.27 ps at SS. The chain is planned first, since the short stretches
    # of the band below the flag's row are few, and the reset takes the
    # buffers left.
    done_nets = [net for net in candidates["tile_done_low"] if low_enough(net)]
    if not done_nets:
        fail("no tile_done net routed low enough to tap")
    done_cells = {name for net in done_nets for name, _ in netlist.loads.get(net, [])}
    places.update(read_places(options.def_path, done_cells - set(places)))
    register_roles = ("flop", "nor2", "buf")
    register_groups = clear_groups_of([g for g in free_groups if all(role in groups[g] for role in register_roles)],
                                      register_roles)
    if not register_groups:
        fail("no free spare group clear of nets above the top layer for tile_done's register")
    done_low, register_group = min(itertools.product(done_nets, register_groups),
                                   key=lambda pair: tap_length(*pair))
    register_reset = min(reset_nets, key=lambda net: tap_length(net, register_group))
    done_groups, done_stretches = carry(register_group, resolved_group, free_groups, DONE_STRETCH)
    done_buffers = [groups[g]["buf"][0] for g in done_groups]
    done_nets_new = [f"tile_done_low_{index}" for index in range(1, len(done_buffers))] + ["tile_done_low_carried"]
    print(f"eco plan: tile_done from {done_low} registered in {register_group}, "
          f"{tap_length(done_low, register_group):.1f} um from the net's nearest pin, reset from {register_reset} "
          f"({tap_length(register_reset, register_group):.1f} um), carried by "
          f"{' '.join(done_buffers)}, stretches of {' '.join(f'{length:.0f}' for length in done_stretches)} um, "
          f"then {manhattan(groups[resolved_group]['buf'][1:], group_place(tile_group)):.0f} um to {tile_group}")

    reset_usable = [g for g in free_groups if g not in done_groups]
    reset_high, reset_group = min(itertools.product(reset_nets, reset_usable), key=lambda pair: tap_length(*pair))
    print(f"eco plan: reset from {reset_high} at {groups[reset_group]['buf'][0]}, "
          f"{tap_length(reset_high, reset_group):.1f} um from the net's nearest pin")


    reset_groups, stretches = carry(reset_group, flag_group, reset_usable, MAX_STRETCH)
    reset_buffers = [groups[g]["buf"][0] for g in reset_groups]
    print(f"eco plan: reset carried by {' '.join(reset_buffers)}, stretches of "
          f"{' '.join(f'{length:.0f}' for length in stretches)} um")
    reset_nets_new = [f"flag_reset_{index}" for index in range(1, len(reset_buffers))] + ["flag_reset"]

    # Chain link into which the flag goes: a merge sum register whose scan
    # input comes through buffers alone from another merge sum register
    def through_buffers(net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or kind(netlist.cells[driver[0]][0]) not in ("BUFx2", "BUFx3", "BUFx4", "BUFx4f",
                                                                           "BUFx5", "BUFx6f", "HB1xp67"):
                return driver
            net = netlist.cells[driver[0]][1]["A"]

    links = []
    for successor in merge_sum:
        driver = through_buffers(netlist.cells[successor][1]["SI"])
        if driver and driver[0] in merge_sum:
            links.append((distance(places[successor], group_place(flag_group)), successor))
    if not links:
        fail("no scan link between merge sum registers")
    successor = min(links)[1]
    flop = groups[flag_group]["flop"][0]
    flop_pins = netlist.cells[flop][1]
    successor_pins = netlist.cells[successor][1]
    leaf = netlist.cells[merge_sum[0]][1]["CLK"]
    leaves = [netlist.cells[name][1]["CLK"] for name in merge_sum]
    leaf = max(set(leaves), key=leaves.count)
    tile_flop = groups[tile_group]["flop"][0]
    resolved_flop = groups[resolved_group]["flop"][0]

    # Each tile flop takes the leaf of the ungated core clock whose register
    # lies nearest its group. On the flag's leaf, 43 um away, the resolved
    # tile's flop saw a clock slew of 72 ps at TT against 60 ps.
    def ungated(net, memo={}):
        if net not in memo:
            driver = netlist.driver.get(net)
            if net == "clk":
                memo[net] = True
            elif driver is None or kind(netlist.cells[driver[0]][0]).startswith("ICG") \
                    or "A" not in netlist.cells[driver[0]][1]:
                memo[net] = False
            else:
                memo[net] = ungated(netlist.cells[driver[0]][1]["A"])
        return memo[net]

    clocked = [(name, pins["CLK"]) for name, (master, pins) in netlist.cells.items()
               if "CLK" in pins and not name.startswith("spare_") and kind(master).startswith(("SDF", "DFF"))]
    clocked = [(name, net) for name, net in clocked if ungated(net) and low_enough(net)]
    places.update(read_places(options.def_path, {name for name, _ in clocked} - set(places)))

    def nearest_leaf(group):
        name, net = min(((name, net) for name, net in clocked if name in places),
                        key=lambda pair: distance(places[pair[0]], group_place(group)))
        return net, distance(places[name], group_place(group))

    tile_leaf, tile_leaf_length = nearest_leaf(tile_group)
    register_leaf, register_leaf_length = nearest_leaf(register_group)
    resolved_leaf, resolved_leaf_length = nearest_leaf(resolved_group)
    print(f"eco plan: flops {flop}, {tile_flop} and {resolved_flop} into the chain ahead of {successor}, "
          f"clocked by {leaf}, {tile_leaf} ({tile_leaf_length:.1f} um) and {resolved_leaf} "
          f"({resolved_leaf_length:.1f} um)")

    # tile_done's register goes into the chain ahead of the nearest layer
    # store register whose scan input comes through buffers alone from
    # another layer store register
    register_flop = groups[register_group]["flop"][0]
    store_links = [name for name, (master, pins) in netlist.cells.items()
                   if name.startswith("u_layer_store.") and "SI" in pins]
    store_links = [name for name in store_links
                   if (lambda driver: driver and driver[0].startswith("u_layer_store.")
                       and "SI" in netlist.cells[driver[0]][1])(through_buffers(netlist.cells[name][1]["SI"]))]
    if not store_links:
        fail("no scan link between layer store registers")
    places.update(read_places(options.def_path, set(store_links) - set(places)))
    store_links = [name for name in store_links if name in places]
    register_successor = min([name for name in store_links
                              if all(low_enough(netlist.cells[name][1][pin]) for pin in ("SE", "SI"))] or store_links,
                             key=lambda name: distance(places[name], group_place(register_group)))
    register_successor_pins = netlist.cells[register_successor][1]
    print(f"eco plan: tile_done's register {register_flop} into the chain ahead of {register_successor} "
          f"({distance(places[register_successor], group_place(register_group)):.1f} um), clocked by "
          f"{register_leaf} ({register_leaf_length:.1f} um)")

    def cell(group, role):
        return groups[group][role][0]

    # Connections: {instance pin net}, one for each pin that moves
    merged_n, merged = "merged_n", "merged"
    edits = [
        (flop, "QN", merged_n),
        (flop, "D", "merged_next"),
        (flop, "CLK", leaf),
        (flop, "SE", successor_pins["SE"]),
        (flop, "SI", successor_pins["SI"]),
        (tile_flop, "SE", successor_pins["SE"]),
        (tile_flop, "SI", merged_n),
        (resolved_flop, "SE", successor_pins["SE"]),
        (resolved_flop, "SI", "tile_merged_n"),
        (successor, "SI", "resolved_merged_n"),
        (cell(flag_group, "nand2"), "A", low(merge_sum[0])),
        (cell(flag_group, "nand2"), "B", low(merge_sum[1])),
        (cell(flag_group, "nand2"), "Y", "merge_seen_low"),
        (cell(flag_group, "oai21"), "A1", low(merge_sum[2])),
        (cell(flag_group, "oai21"), "A2", low(merge_sum[2])),
        (cell(flag_group, "oai21"), "B", low(merge_sum[3])),
        (cell(flag_group, "oai21"), "Y", "merge_seen_high"),
        (cell(flag_group, "nor2"), "A", "merge_seen_low"),
        (cell(flag_group, "nor2"), "B", "merge_seen_high"),
        (cell(flag_group, "nor2"), "Y", "merge_none"),
        (cell(flag_group, "ao22"), "A1", merged_n),
        (cell(flag_group, "ao22"), "A2", merged_n),
        (cell(flag_group, "ao22"), "B1", "status_access"),
        (cell(flag_group, "ao22"), "B2", "status_write_clear"),
        (cell(flag_group, "ao22"), "Y", "merged_keep_n"),
        (cell(flag_group, "aoi21"), "A1", "merged_set_n"),
        (cell(flag_group, "aoi21"), "A2", "merged_keep_n"),
        (cell(flag_group, "aoi21"), "B", "flag_reset"),
        *[(buffer, pin, net) for buffer, source, target in zip(reset_buffers, [reset_high] + reset_nets_new,
                                                                  reset_nets_new)
          for pin, net in (("A", source), ("Y", target))],
        (cell(flag_group, "aoi21"), "Y", "merged_next"),
        (cell(flag_group, "inv"), "A", merged_n),
        (cell(flag_group, "inv"), "Y", merged),
        (cell(decode_group, "nor2"), "A", access_low),
        (cell(decode_group, "nor2"), "B", register_two_low),
        (cell(decode_group, "nor2"), "Y", "status_access"),
        (cell(decode_group, "aoi21"), "A1", low(write)),
        (cell(decode_group, "aoi21"), "A2", low(write)),
        (cell(decode_group, "aoi21"), "B", low(data_bit)),
        (cell(decode_group, "aoi21"), "Y", "status_write_clear"),
        (cell(decode_group, "ao22"), "A1", "status_access"),
        (cell(decode_group, "ao22"), "A2", merged),
        (cell(decode_group, "ao22"), "B1", netlist.cells[result_bit][1]["D"]),
        (cell(decode_group, "ao22"), "B2", netlist.cells[result_bit][1]["D"]),
        (cell(decode_group, "ao22"), "Y", "result_bit_next"),
        (result_bit, "D", "result_bit_next"),

        # the flag's reset again, for the two groups below
        (cell(flag_group, "buf"), "A", "flag_reset"),
        (cell(flag_group, "buf"), "Y", "tile_reset"),

        # tile's merges: cleared by tile_done's register, else set by a
        # merge. The register's copy comes from the far end of its chain, so
        # it meets only the last gate, an AND made of the AO22 with its
        # second pair left on the tie net.
        (cell(tile_group, "aoi21"), "A1", "tile_merged_n"),
        (cell(tile_group, "aoi21"), "A2", "merge_none"),
        (cell(tile_group, "aoi21"), "B", "tile_reset"),
        (cell(tile_group, "aoi21"), "Y", "tile_merged_keep"),
        (cell(tile_group, "ao22"), "A1", "tile_done_low_far"),
        (cell(tile_group, "ao22"), "A2", "tile_merged_keep"),
        (cell(tile_group, "ao22"), "Y", "tile_merged_next"),
        (tile_flop, "D", "tile_merged_next"),
        (tile_flop, "QN", "tile_merged_n"),
        (tile_flop, "CLK", tile_leaf),

        # resolved tile's merges: loaded at tile_done, cleared by its count
        (cell(resolved_group, "inv"), "A", "tile_done_low_carried"),
        (cell(resolved_group, "inv"), "Y", "tile_done"),
        (cell(resolved_group, "inv_mux"), "A", event_low),
        (cell(resolved_group, "inv_mux"), "Y", "tile_counted"),
        (cell(resolved_group, "nor2"), "A", "resolved_merged_n"),
        (cell(resolved_group, "nor2"), "B", "tile_counted"),
        (cell(resolved_group, "nor2"), "Y", "resolved_merged_keep"),
        (cell(resolved_group, "ao22"), "A1", "tile_done"),
        (cell(resolved_group, "ao22"), "A2", "tile_merged_keep"),
        (cell(resolved_group, "ao22"), "B1", "tile_done_low_carried"),
        (cell(resolved_group, "ao22"), "B2", "resolved_merged_keep"),
        (cell(resolved_group, "ao22"), "Y", "resolved_merged_hold"),
        (cell(resolved_group, "nand2"), "A", "resolved_merged_hold"),
        (cell(resolved_group, "nand2"), "B", "resolved_merged_hold"),
        (cell(resolved_group, "nand2"), "Y", "resolved_merged_hold_n"),
        (cell(resolved_group, "aoi21"), "A1", "resolved_merged_hold_n"),
        (cell(resolved_group, "aoi21"), "A2", "resolved_merged_hold_n"),
        (cell(resolved_group, "aoi21"), "B", "tile_reset"),
        (cell(resolved_group, "aoi21"), "Y", "resolved_merged_next"),
        (resolved_flop, "D", "resolved_merged_next"),
        (resolved_flop, "QN", "resolved_merged_n"),
        (resolved_flop, "CLK", resolved_leaf),

        # tile_done registered beside the layer store and carried from there
        (cell(register_group, "nor2"), "A", done_low),
        (cell(register_group, "nor2"), "B", register_reset),
        (cell(register_group, "nor2"), "Y", "tile_done_next"),
        (register_flop, "D", "tile_done_next"),
        (register_flop, "QN", "tile_done_q_low"),
        (register_flop, "CLK", register_leaf),
        (register_flop, "SE", register_successor_pins["SE"]),
        (register_flop, "SI", register_successor_pins["SI"]),
        (register_successor, "SI", "tile_done_q_low"),
        *[(buffer, pin, net) for buffer, source, target in zip(done_buffers, ["tile_done_q_low"] + done_nets_new,
                                                                  done_nets_new)
          for pin, net in (("A", source), ("Y", target))],
        (cell(resolved_group, "buf"), "A", "tile_done_low_carried"),
        (cell(resolved_group, "buf"), "Y", "tile_done_low_far"),

        # flag set by the count of a tile with merges
        (cell(tile_group, "nor2"), "A", event_low),
        (cell(tile_group, "nor2"), "B", "resolved_merged_n"),
        (cell(tile_group, "nor2"), "Y", "merged_set"),
        (cell(flag_group, "inv_mux"), "A", "merged_set"),
        (cell(flag_group, "inv_mux"), "Y", "merged_set_n"),
    ]

    # Revision 0x12: bits 0 and 1 move to their partner ties
    for bit in (0, 1):
        ties = [name for name in netlist.cells
                if name.startswith(f"{registers}u_revision.g_bit[{bit}].")]
        if len(ties) != 1 or ties[0] not in partners:
            fail(f"revision bit {bit}: no tie with a partner")
        tie = ties[0]
        bit_net = netlist.output_net(tie)
        partner = partners[tie]
        partner_pin = "L" if kind(netlist.cells[partner][0]) == "TIELOx1" else "H"
        tie_pin = "H" if partner_pin == "L" else "L"
        edits += [(tie, tie_pin, ""), (partner, partner_pin, bit_net)]

    # Nets that gain or lose a pin, and the cells used
    touched = set()
    for name, pin, net in edits:
        old = netlist.cells[name][1].get(pin, "")
        touched.update(n for n in (old, net) if n)
    used = sorted({name for name, _, _ in edits if name.startswith("spare_")})

    # Free the pin tracks over the used gates and flop
    boxes = []
    for group in [flag_group, decode_group, tile_group, resolved_group] + reset_groups + done_groups:
        for role, (name, x, y) in groups[group].items():
            if name in used:
                width, height = sizes[netlist.cells[name][0]]
                boxes.append((x, y, x + width, y + height))
    nearby = neighbours(options.def_path, boxes) - touched - {"VDD", "VSS"}
    high = sorted(net for net in touched | nearby if not low_enough(net))
    if high:
        print(f"eco plan: these nets have wires above M{options.top_layer}, which change: {' '.join(high)}")
    print(f"eco plan: {len(nearby)} other nets have M1 or M2 wires over the used cells: {' '.join(sorted(nearby))}")

    # Stop on a new output that meets a net whose driver keeps driving it
    moved = {(name, pin): net for name, pin, net in edits}
    for name, pin, net in edits:
        library = netlist.functions.get(kind(netlist.cells[name][0]), {})
        driver = netlist.driver.get(net)
        if net and library.get(pin, (None,))[0] == "output" and driver and driver != (name, pin) \
                and moved.get(driver, net) == net:
            fail(f"{name}/{pin} would drive {net}, which {driver[0]}/{driver[1]} drives")

    # Apply the edits to the netlist and check the new logic on random states
    for name, pin, net in edits:
        if net:
            netlist.cells[name][1][pin] = net
        else:
            netlist.cells[name][1].pop(pin, None)
    netlist.index()
    rng = random.Random(1)
    misses = 0
    for trial in range(8000):
        start = {net: rng.random() < 0.5 for net in variables}
        if trial % 2:
            start[low(finished)] = False
            for seen in resolved_seen:
                start[low(seen)] = rng.random() < 0.1
        for net in (merged_n, "tile_merged_n", "resolved_merged_n", "tile_done_q_low"):
            start[net] = rng.random() < 0.5
        v = state(start)
        flag = not start[merged_n]
        tile = not start["tile_merged_n"]
        resolved = not start["resolved_merged_n"]
        any_merge = any(v[name] for name in merge_sum)
        done = tile_done(v)
        done_registered = not start["tile_done_q_low"]
        clear = access(v) and v[write] and register_two(v) and v[data_bit]
        reset = in_reset(v)
        expected = {
            "merged_next": not reset and (v[event_tile] and resolved or (flag and not clear)),
            "tile_done_next": not reset and done,
            "tile_merged_next": not reset and not done_registered and (tile or any_merge),
            "resolved_merged_next": not reset and ((tile or any_merge) if done_registered
                                                   else (resolved and not v[event_tile])),
        }
        for net, value in expected.items():
            if netlist.value(net, start, {}) != value:
                misses += 1
        if access(v) and register_two(v):
            if netlist.value("result_bit_next", {**start, netlist.cells[
                    cell(decode_group, "ao22")][1]["B1"]: False}, {}) != flag:
                misses += 1
    if misses:
        fail(f"the patched logic differs from the flag's function in {misses} random states")
    print("eco plan: the patched logic gives the next state of the flag, both tile flops and tile_done's register, "
          "and the answer, "
          "in 8000 random states")

    with open(options.out, "w") as plan:
        plan.write(f"# Generated by eco/plan.py from {options.netlist}; do not edit\n\n")
        plan.write("# {instance pin net}: the pin's new net, or none for an open pin\n")
        plan.write("set eco_edits {\n")
        for name, pin, net in edits:
            plan.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        plan.write("}\n\n# nets whose wires are removed and routed again\n")
        plan.write("set eco_nets {\n")
        for net in sorted(touched | nearby):
            plan.write(f"  {{{net}}}\n")
        plan.write("}\n")
    record = {"flag_group": flag_group, "decode_group": decode_group, "reset_groups": reset_groups,
              "tile_group": tile_group, "resolved_group": resolved_group, "flops": [flop, tile_flop, resolved_flop, register_flop],
              "register_group": register_group, "register_successor": register_successor,
              "register_leaf": register_leaf,
              "reset_buffers": reset_buffers, "tile_done_groups": done_groups, "tile_done_buffers": done_buffers,
              "flop": flop, "successor": successor,
              "leaf": leaf, "tile_leaf": tile_leaf, "resolved_leaf": resolved_leaf, "cells": used, "nets": sorted(touched), "neighbours": sorted(nearby),
              "taps": {"access_low": access_low, "register_two_low": register_two_low,
                       "reset_high": reset_high, "tile_done_low": done_low, "event_tile_low": event_low,
                       "register_reset_high": register_reset}}
    with open(options.record, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    print(f"eco plan: {len(used)} spare cells used, {len(touched) + len(nearby)} nets to route, "
          f"written to {options.out}")


if __name__ == "__main__":
    main()
