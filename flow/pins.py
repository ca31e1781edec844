#!/usr/bin/env python3
# Merlin-OIT pin assignment

import argparse
import fnmatch
import functools
import math
import re
import sys
from pathlib import Path

EDGES = ("bottom", "top", "left", "right")


def read_floorplan(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"pins: {path} has no units or die area")

    # The first pattern of each layer and axis, as the layout tool lists them
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, origin, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), (int(origin), int(count), int(step)))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    ports = []
    for statement in (pins.group(1) if pins else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if match and "+ SPECIAL" not in statement:
            ports.append(match.group(1).replace("\\", ""))
    return {
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "tracks": tracks,
        "ports": ports,
    }


def dictionary_compare(left, right):
    # Tcl's lsort -dictionary: digit runs compare as numbers, letters
    # without case
    left_runs = re.findall(r"\d+|\D", left)
    right_runs = re.findall(r"\d+|\D", right)
    for a, b in zip(left_runs, right_runs):
        if a.isdigit() and b.isdigit():
            if int(a) != int(b):
                return int(a) - int(b)
        elif a.lower() != b.lower():
            return ord(a[0].lower()) - ord(b[0].lower())
    if len(left_runs) != len(right_runs):
        return len(left_runs) - len(right_runs)
    return (left > right) - (left < right)


def tcl_round(value):
    # Halves away from zero, on the exact fraction
    fraction, whole = math.modf(abs(value))
    rounded = int(whole) + (1 if fraction >= 0.5 else 0)
    return rounded if value >= 0 else -rounded


def sort_into_groups(ports, groups):
    placed = {}
    members = {}
    for name, _, patterns in groups:
        members[name] = []
        for pattern in patterns:
            matches = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
            for port in sorted(matches, key=functools.cmp_to_key(dictionary_compare)):
                if port not in placed:
                    placed[port] = name
                    members[name].append(port)
        print(f"pins: {name}, {len(members[name])} ports")
    stray = [port for port in ports if port not in placed]
    if stray:
        raise SystemExit(f"pins: port {stray[0]} belongs to no interface ({len(stray)} such ports)")
    return members


def track_of(floorplan, layer, edge):
    # Pins on a horizontal edge stand on vertical tracks, spaced along x.
    axis = "X" if edge in ("bottom", "top") else "Y"
    if (layer, axis) not in floorplan["tracks"]:
        raise SystemExit(f"pins: no {axis} tracks on {layer}")
    return floorplan["tracks"][(layer, axis)]


def spread(floorplan, edge, groups, members, layers, keepout, gap):
    # Share the edge among the interfaces by their pin counts and alternate
    # the layers within each, so that neighbouring pins stand on two
    # layers. The floating-point steps keep the order in which the pins were
    # first computed, so that no pin changes track.
    dbu = floorplan["dbu"]
    x0, y0, x1, y1 = floorplan["die"]
    start, end = (x0, x1) if edge in ("bottom", "top") else (y0, y1)
    low = start / float(dbu) + keepout
    high = end / float(dbu) - keepout
    count = sum(len(members[name]) for name in groups)
    step = (high - low - gap * (len(groups) - 1)) / count
    placements = []
    position = low
    for name in groups:
        index = 0
        for port in members[name]:
            layer = layers[index % len(layers)]
            origin, _, pitch = track_of(floorplan, layer, edge)
            origin_um = origin / float(dbu)
            pitch_um = pitch / float(dbu)
            track = tcl_round((position + (index + 0.5) * step - origin_um) / pitch_um)
            placements.append((port, layer, origin + track * pitch))
            index += 1
        position = position + index * step + gap
    return placements


def packed(floorplan, edge, groups, members, layers, start_um, pitch_tracks):
    # Pack the interfaces in order from the start, a fixed number of tracks
    # apart, layers alternating
    dbu = floorplan["dbu"]
    placements = []
    origin, _, pitch = track_of(floorplan, layers[0], edge)
    for layer in layers[1:]:
        if track_of(floorplan, layer, edge)[2] != pitch:
            raise SystemExit(f"pins: packed layers on the {edge} edge need one track pitch")
    position = origin + tcl_round((start_um * dbu - origin) / pitch) * pitch
    index = 0
    for name in groups:
        for port in members[name]:
            placements.append((port, layers[index % len(layers)], position))
            position += pitch_tracks * pitch
            index += 1
    return placements


def location(floorplan, edge, coordinate):
    x0, y0, x1, y1 = floorplan["die"]
    point = {
        "bottom": (coordinate, y0),
        "top": (coordinate, y1),
        "left": (x0, coordinate),
        "right": (x1, coordinate),
    }[edge]
    return tuple(value / floorplan["dbu"] for value in point)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="floorplan", required=True, help="floorplan with tracks and unplaced ports")
    parser.add_argument("--out", required=True, help="Tcl file of pin commands")
    parser.add_argument("--group", nargs="+", action="append", required=True, metavar="NAME EDGE PATTERN",
                        help="an interface, its edge and its port patterns, in order along the edge")
    parser.add_argument("--layers", nargs="+", action="append", required=True, metavar="EDGE LAYER",
                        help="an edge and the layers that alternate on it")
    parser.add_argument("--start", nargs=2, action="append", default=[], metavar=("EDGE", "UM"),
                        help="pack the edge's pins from this point instead of spreading them over the edge")
    parser.add_argument("--pitch-tracks", type=int, default=2, help="tracks between packed pins")
    parser.add_argument("--keepout", type=float, default=0.0, help="edge ends left free of spread pins, um")
    parser.add_argument("--gap", type=float, default=0.0, help="gap between spread interfaces, um")
    parser.add_argument("--region", nargs=3, action="append", default=[], metavar=("EDGE", "LOW", "HIGH"),
                        help="stretch of the edge that its pins must stay within, um")
    parser.add_argument("--placed", action="store_true", help="leave the pins movable (PLACED) instead of FIXED")
    return parser.parse_args()


def main():
    args = parse_args()
    floorplan = read_floorplan(args.floorplan)
    groups = []
    for words in args.group:
        if len(words) < 3 or words[1] not in EDGES:
            raise SystemExit(f"pins: --group {' '.join(words)} needs a name, an edge and patterns")
        groups.append((words[0], words[1], words[2:]))
    layers = {words[0]: words[1:] for words in args.layers}
    starts = {edge: float(value) for edge, value in args.start}
    regions = {edge: (float(low), float(high)) for edge, low, high in args.region}
    members = sort_into_groups(floorplan["ports"], groups)

    placements = []
    for edge in EDGES:
        edge_groups = [name for name, group_edge, _ in groups if group_edge == edge]
        if not edge_groups:
            continue
        if edge not in layers:
            raise SystemExit(f"pins: no layers given for the {edge} edge")
        if edge in starts:
            edge_pins = packed(floorplan, edge, edge_groups, members, layers[edge], starts[edge], args.pitch_tracks)
        else:
            edge_pins = spread(floorplan, edge, edge_groups, members, layers[edge], args.keepout, args.gap)
        if edge in regions:
            low, high = regions[edge]
            outside = [port for port, _, coordinate in edge_pins
                       if not low <= coordinate / floorplan["dbu"] <= high]
            if outside:
                raise SystemExit(f"pins: {len(outside)} pins leave {edge} {low}-{high} um, first {outside[0]}")
        print(f"pins: {edge} edge, {len(edge_pins)} pins from {edge_pins[0][2] / floorplan['dbu']:.3f}"
              f" to {edge_pins[-1][2] / floorplan['dbu']:.3f} um")
        placements += [(port, layer, location(floorplan, edge, coordinate)) for port, layer, coordinate in edge_pins]

    status = " -placed_status" if args.placed else ""
    lines = [f"# Generated by flow/pins.py from {Path(args.floorplan).name}"]
    for port, layer, (x, y) in placements:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                     f" -force_to_die_boundary{status}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pins: wrote {len(placements)} pins to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
