#!/usr/bin/env python3
"""Nets routed beside a set of nets"""

import argparse
import bisect
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"neighbours: {message}", file=sys.stderr)
    sys.exit(2)


def layer_rules(path):
    """Return {layer: (pitch, width)} in um, the pitch across the layer's direction."""
    found = {}
    layer = None
    rules = {}
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, rules = words[1], {}
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                if "pitch" in rules and "width" in rules:
                    pitch = rules["pitch"]
                    if len(pitch) == 2:
                        pitch = pitch[1] if rules.get("direction") == "HORIZONTAL" else pitch[0]
                    else:
                        pitch = pitch[0]
                    found[layer] = (float(pitch), float(rules["width"]))
                layer = None
            elif layer and words[:1] == ["DIRECTION"]:
                rules["direction"] = words[1]
            elif layer and words[:1] == ["PITCH"] and "pitch" not in rules:
                rules["pitch"] = words[1:3] if len(words) > 2 and re.match(r"^[\d.]+$", words[2]) else words[1:2]
            elif layer and words[:1] == ["WIDTH"] and "width" not in rules:
                rules["width"] = words[1]
    return found


def routed_segments(path):
    """Yield (net, layer, x0, y0, x1, y1) for each wire of the NETS section."""
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    units = None
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            words = text.split()
            if not words:
                continue
            if words[0] == "+" and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER", "NOROUTE"):
                layer = words[2]
            elif words[0] == "NEW" and len(words) > 1:
                layer = words[1]
            else:
                continue
            body = text.split("RECT")[0]
            x = y = None
            for match in point.finditer(body):
                nx = x if match.group(1) == "*" else int(match.group(1))
                ny = y if match.group(2) == "*" else int(match.group(2))
                if x is not None and (nx, ny) != (x, y):
                    yield net, layer, x, y, nx, ny
                x, y = nx, ny
    if units is None:
        fail(f"no UNITS in {path}")


def read_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    return names


def near(args):
    kept = read_names([args.nets])
    if not kept:
        fail(f"no nets in {args.nets}")
    pitches = {layer: pitch for layer, (pitch, _) in layer_rules(args.lef).items()}
    if not pitches:
        fail(f"no layer pitches in {args.lef}")

    # Index every wire by layer, direction and track
    tracks = defaultdict(lambda: defaultdict(list))
    own = []
    for net, layer, x0, y0, x1, y1 in routed_segments(args.def_file):
        if y0 == y1:
            key, track, low, high = (layer, "h"), y0, min(x0, x1), max(x0, x1)
        elif x0 == x1:
            key, track, low, high = (layer, "v"), x0, min(y0, y1), max(y0, y1)
        else:
            continue
        tracks[key][track].append((low, high, net))
        if net in kept:
            own.append((key, track, low, high))
    if not own:
        fail(f"none of the {len(kept)} nets has a wire in {args.def_file}")

    # Sort each track's wires for the span search
    index = {}
    for key, by_track in tracks.items():
        rows = {}
        for coordinate, wires in by_track.items():
            wires.sort()
            longest = max(high - low for low, high, _ in wires)
            rows[coordinate] = ([low for low, _, _ in wires], wires, longest)
        index[key] = (sorted(by_track), rows)

    # Sum the length that each other net runs within the distance of the
    # given nets on the same layer
    found = defaultdict(int)
    for key, track, low, high in own:
        pitch = pitches.get(key[0])
        if pitch is None:
            continue
        reach = int(round(args.tracks * pitch * args.units)) + 1
        coordinates, rows = index[key]
        first = bisect.bisect_left(coordinates, track - reach)
        last = bisect.bisect_right(coordinates, track + reach)
        for coordinate in coordinates[first:last]:
            lows, wires, longest = rows[coordinate]
            stop = bisect.bisect_right(lows, high)
            start = bisect.bisect_left(lows, low - longest)
            for other_low, other_high, net in wires[start:stop]:
                if other_high >= low and net not in kept:
                    found[net] += min(high, other_high) - max(low, other_low)

    # Keep those that run beside them for at least the given length
    least = args.length * args.units
    chosen = sorted(net for net, length in found.items() if length >= least)
    with open(args.out, "w") as handle:
        for net in chosen:
            handle.write(net + "\n")
    print(f"neighbours: {len(kept)} nets with {len(own)} wires, {len(chosen)} other nets run within "
          f"{args.tracks:g} tracks of them for {args.length:g} um or more ({len(found)} for any length), "
          f"written to {args.out}")


def compare(args):
    names = read_names(args.nets)
    if not names:
        fail("no nets to compare")
    routes = []
    for path in (args.def_file, args.other):
        found = defaultdict(lambda: defaultdict(list))
        for net, layer, x0, y0, x1, y1 in routed_segments(path):
            if net in names:
                if y0 == y1:
                    found[net][(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
                elif x0 == x1:
                    found[net][(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))

        # Join the pieces of each track, which a route may split anywhere
        joined = {}
        for net, by_track in found.items():
            wires = []
            for key, spans in by_track.items():
                spans.sort()
                merged = [list(spans[0])]
                for low, high in spans[1:]:
                    if low <= merged[-1][1]:
                        merged[-1][1] = max(merged[-1][1], high)
                    else:
                        merged.append([low, high])
                wires += [(*key, low, high) for low, high in merged]
            joined[net] = sorted(wires)
        routes.append(joined)
    differ = sorted(net for net in names if routes[0].get(net) != routes[1].get(net))
    print(f"FIGURE kept_routes_changed {len(differ)}")
    print(f"neighbours: {len(names) - len(differ)} of {len(names)} kept nets routed as in {args.def_file}, "
          f"{len(differ)} changed{', first ' + ' '.join(differ[:5]) if differ else ''}")


def layer_index(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else -1


def guard(args):
    """Write the free stretches of the tracks beside the given nets' wires."""
    kept = read_names([args.nets])
    if not kept:
        fail(f"no nets in {args.nets}")
    rules = layer_rules(args.lef)
    occupied = defaultdict(lambda: defaultdict(list))
    own = []
    for net, layer, x0, y0, x1, y1 in routed_segments(args.def_file):
        if y0 == y1:
            key, track, low, high = (layer, "h"), y0, min(x0, x1), max(x0, x1)
        elif x0 == x1:
            key, track, low, high = (layer, "v"), x0, min(y0, y1), max(y0, y1)
        else:
            continue
        occupied[key][track].append((low, high))
        if net in kept and layer in rules:
            own.append((key, track, low, high))
    if not own:
        fail(f"none of the {len(kept)} nets has a wire in {args.def_file}")

    # Each stretch beside a kept wire that no wire holds gets a blockage half
    # a wire wide on the track's centre: no new wire fits there, and the
    # kept wire keeps more than its spacing to it. The stretches stop short
    # of every wire end, whose end-of-line rules reach onto the next track,
    # and the layers below the lowest given are left free for pin access.
    lowest = layer_index(args.lowest)
    margin = int(round(args.end_margin * args.units))
    count = 0
    with open(args.out, "w") as handle:
        for (layer, direction), track, low, high in own:
            if layer_index(layer) < lowest:
                continue
            pitch, width = (int(round(value * args.units)) for value in rules[layer])
            half = max(1, width // 4)
            for side in (track - pitch, track + pitch):
                spans = sorted(occupied[(layer, direction)].get(side, []))
                cursor = low
                for other_low, other_high in spans + [(high + margin, high + margin)]:
                    if other_high <= cursor:
                        continue
                    start = cursor + margin
                    stop = min(other_low, high) - margin
                    if stop - start >= args.least * args.units:
                        if direction == "h":
                            box = (start, side - half, stop, side + half)
                        else:
                            box = (side - half, start, side + half, stop)
                        handle.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")
                        count += 1
                    cursor = max(cursor, other_high)
                    if cursor >= high:
                        break
    print(f"neighbours: {count} free stretches beside {len(own)} wires of {len(kept)} nets, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("near", help="nets routed within some tracks of the given nets")
    finder.add_argument("--def", dest="def_file", required=True)
    finder.add_argument("--lef", required=True, help="technology LEF with each layer's PITCH")
    finder.add_argument("--nets", required=True, help="file of net names, one a line")
    finder.add_argument("--tracks", type=float, default=2.0, help="neighbours up to this many tracks away")
    finder.add_argument("--length", type=float, default=0.0, help="least length run beside them, um")
    finder.add_argument("--units", type=int, default=1000)
    finder.add_argument("--out", required=True)
    checker = commands.add_parser("compare", help="count the given nets whose routes differ between two DEFs")
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--other", required=True)
    checker.add_argument("--nets", nargs="+", required=True)
    blocker = commands.add_parser("guard", help="free stretches of the tracks beside the given nets' wires")
    blocker.add_argument("--def", dest="def_file", required=True)
    blocker.add_argument("--lef", required=True)
    blocker.add_argument("--nets", required=True)
    blocker.add_argument("--least", type=float, default=0.5, help="shortest stretch to block, um")
    blocker.add_argument("--end-margin", type=float, default=0.1, help="room left at each wire end, um")
    blocker.add_argument("--lowest", default="M4", help="lowest layer to block")
    blocker.add_argument("--units", type=int, default=1000)
    blocker.add_argument("--out", required=True)
    args = parser.parse_args()
    {"near": near, "compare": compare, "guard": guard}[args.command](args)


if __name__ == "__main__":
    main()
