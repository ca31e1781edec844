#!/usr/bin/env python3
# Timing ECO decisions

import argparse
import fnmatch
import hashlib
import json
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Estimates that the plans start from. The stage times each plan and takes
# it back unless it helped, so an estimate that is off costs a round, not a
# repair.
VT_SWAP_GAIN = 0.20       # RVT to LVT, share of a cell's delay at SS
UPSIZE_GAIN = 0.25        # next drive strength, share of a loaded cell's delay
UPSIZE_MIN_LOAD_FF = 2.0  # below this load an upsize gains too little
COVER = 1.25              # planned gain over the miss on a setup path
HOLD_BUFFER_PS = 10.0     # delay of the hold buffer at FF
SETUP_BUFFER_PS = 25.0    # delay of the hold buffer at SS, against setup
HOLD_BUFFERS_MAX = 4      # hold buffers on one pin in one round
LIMIT_BUFFER_DRIVE = 8    # strongest buffer that takes loads off a driver
LIMIT_STEP = 2.0          # most drive added to a driver in one round, as a factor
RESOLUTION = 0.1          # last digit of the reports; a miss that moves less is no worse

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>\d*(?:p\d+)?)(?P<variant>f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
NOT_SIZED = ("DFF", "SDF", "DHL", "DLL", "ICG", "TIE", "FILLER", "DECAP", "TAPCELL")
VT_SPEED = {"R": 0, "L": 1, "SL": 2}

END_ROW = re.compile(r"^(?P<pin>\S+)(?: \((?P<cell>[^)]*)\))?\s+(?P<required>-?\d+\.\d+)\s+(?P<arrival>-?\d+\.\d+)"
                     r"\s+(?P<slack>-?\d+\.\d+) \((?:MET|VIOLATED)\)$")
LIMIT_ROW = re.compile(r"^(?P<pin>\S+)\s+(?P<limit>-?\d+(?:\.\d+)?)\s+(?P<value>-?\d+(?:\.\d+)?)"
                       r"\s+(?P<slack>-?\d+(?:\.\d+)?) \((?:MET|VIOLATED)\)$")
PIN_ROW = re.compile(r"^\s*(?P<numbers>-?\d+\.\d+(?:\s+-?\d+\.\d+)*)\s+(?P<edge>[\^v])\s+(?P<pin>\S+) \((?P<cell>[^)]+)\)$")
TEXT_ROW = re.compile(r"^\s*(?P<numbers>-?\d+\.\d+(?:\s+-?\d+\.\d+)*)\s+(?:[\^v]\s+)?(?P<text>[a-z][\w ()/-]*)$")
PATH_TEXT = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency"
                       r"|(input|output) external delay|clock uncertainty|clock reconvergence pessimism"
                       r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time"
                       r"|data (arrival|required) time|slack \((MET|VIOLATED)\)|time borrowed from endpoint"
                       r"|(max|min)_delay)$")
LIMIT_KINDS = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def split_scenes(path):
    """Split a report of several scenes at the stage's 'scene NAME' lines.

    The tool's notes that land in a report are passed over, while its
    warnings and errors stop the planner."""
    scenes = {}
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("[INFO "):
            continue
        if line.startswith(("[WARNING ", "[ERROR ")):
            raise InputError(f"{path}:{number}: {line}")
        if line.startswith("scene "):
            current = line.split()[1]
            scenes.setdefault(current, [])
        elif current is None:
            if line.strip():
                raise InputError(f"{path}:{number}: report line before any scene line")
        else:
            scenes[current].append((number, line))
    if not scenes:
        raise InputError(f"{path}: no scene in the report")
    return scenes


def parse_ends(path):
    """Endpoint slacks of a report_checks -format end report, by scene."""
    slacks = {}
    for scene, lines in split_scenes(path).items():
        ends = slacks.setdefault(scene, {})
        for number, line in lines:
            text = line.strip()
            if not text or text == "No paths found." or text == "Required Actual" or set(text) == {"-"}:
                continue
            if re.match(r"^\S+ group \S+$", text) or re.match(r"^Endpoint\s+Delay\s+Delay\s+Slack$", text):
                continue
            row = END_ROW.match(text)
            if not row:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            pin = row["pin"]
            ends[pin] = min(float(row["slack"]), ends.get(pin, math.inf))
    return slacks


@dataclass
class Stage:
    pin: str
    delay: float
    load: float | None


@dataclass
class TimingPath:
    scene: str
    startpoint: str = ""
    endpoint: str = ""
    slack: float | None = None
    stages: list = field(default_factory=list)


def parse_paths(path):
    """Paths of a report_checks -format full report with capacitance and slew fields."""
    paths = []
    for scene, lines in split_scenes(path).items():
        current = None
        arrived = False
        for number, line in lines:
            text = line.strip()
            if text.startswith("Startpoint: "):
                current = TimingPath(scene, startpoint=text.split()[1])
                paths.append(current)
                arrived = False
                continue
            if not text or text == "No paths found." or set(text) == {"-"}:
                continue
            if current is None:
                raise InputError(f"{path}:{number}: unparsed line before any path: {line}")
            if text.startswith("Endpoint: "):
                current.endpoint = text.split()[1]
                continue
            if re.match(r"^(Path Group|Path Type|Mode|Corner|Scene): ", text):
                continue
            if re.match(r"^(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$", text):
                continue
            row = PIN_ROW.match(line)
            if row:
                numbers = [float(value) for value in row["numbers"].split()]
                if not arrived and len(numbers) >= 2:
                    load = numbers[-4] if len(numbers) >= 4 else None
                    current.stages.append(Stage(row["pin"], numbers[-2], load))
                continue
            row = TEXT_ROW.match(line)
            if row and PATH_TEXT.match(row["text"]):
                if row["text"] == "data arrival time":
                    arrived = True
                elif row["text"].startswith("slack "):
                    current.slack = float(row["numbers"].split()[-1])
                continue
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    for timing_path in paths:
        if timing_path.slack is None or not timing_path.endpoint:
            raise InputError(f"{path}: path from {timing_path.startpoint} has no endpoint or slack")
    return paths


def parse_limits(path):
    """Failing slew, capacitance and fanout checks by scene, as (kind, pin, limit, value, slack)."""
    misses = {}
    for scene, lines in split_scenes(path).items():
        rows = misses.setdefault(scene, [])
        kind = None
        for number, line in lines:
            text = line.strip()
            if not text or set(text) == {"-"}:
                continue
            if text in LIMIT_KINDS:
                kind = LIMIT_KINDS[text]
                continue
            if re.match(r"^Pin\s+Limit\s+\S+\s+Slack$", text):
                continue
            row = LIMIT_ROW.match(text)
            if not row or kind is None:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            rows.append((kind, row["pin"], float(row["limit"]), float(row["value"]), float(row["slack"])))
    return misses


# Design database

@dataclass
class Component:
    master: str
    x: int
    y: int
    orient: str


@dataclass
class Net:
    connections: tuple
    use: str
    routed: bool
    route: str


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components, nets and units of a DEF file."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(" ".join(statement).split())
            statement = []
            if section == "components":
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place:
                    components[unescape(words[1])] = Component(words[2], int(place[2]), int(place[3]), place[4])
                else:
                    components[unescape(words[1])] = Component(words[2], 0, 0, "unplaced")
            else:
                head, _, rest = text.partition(" + ")
                name = unescape(head.split()[1])
                pairs = re.findall(r"\( (\S+) (\S+) \)", head)
                connections = tuple(sorted((unescape(inst), unescape(pin)) for inst, pin in pairs))
                use = re.search(r"\+ USE (\S+)", " + " + rest)
                route = rest.partition("+ ROUTED ")[2]
                nets[name] = Net(connections, use[1] if use else "SIGNAL", bool(route),
                                 hashlib.sha1(route.encode()).hexdigest())
    if units is None or not components or not nets:
        raise InputError(f"{path}: no units, components or nets")
    return units, components, nets


@dataclass
class Master:
    name: str
    width: int
    height: int
    pins: dict = field(default_factory=dict)

    def footprint(self):
        return (self.width, self.height, tuple(sorted((pin, shapes) for pin, (_, shapes) in self.pins.items())))


def read_cells(path):
    """Masters with their pins, and the dont_touch instances, as the stage wrote them."""
    masters = {}
    dont_touch = set()
    master = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 4:
            master = Master(words[1], int(words[2]), int(words[3]))
            masters[master.name] = master
        elif words[0] == "pin" and len(words) >= 3 and master is not None:
            master.pins[words[1]] = (words[2], tuple(words[3:]))
        elif words[0] == "dont_touch" and len(words) == 2:
            dont_touch.add(words[1])
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    if not masters:
        raise InputError(f"{path}: no masters")
    return masters, dont_touch


def drive_value(drive):
    whole, _, fraction = drive.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


class Library:
    """The masters that the plan may choose from, by function family."""

    def __init__(self, masters, dont_use):
        self.masters = masters
        self.allowed = {name for name in masters if not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)}
        self.families = {}
        for name in masters:
            parts = CELL_NAME.match(name)
            if parts:
                self.families.setdefault(parts["base"], []).append(name)

    def parts(self, name):
        return CELL_NAME.match(name)

    def sizable(self, name):
        parts = self.parts(name)
        return bool(parts) and not parts["base"].startswith(NOT_SIZED) and name in self.masters

    def same_pins(self, first, second):
        return set(self.masters[first].pins) == set(self.masters[second].pins)

    def same_footprint(self, first, second):
        return self.masters[first].footprint() == self.masters[second].footprint()

    def faster_vt(self, name):
        parts = self.parts(name)
        if not parts or parts["vt"] != "R":
            return None
        candidate = name[: -len("R")] + "L"
        return candidate if candidate in self.allowed and self.same_pins(name, candidate) else None

    def larger(self, name, factor=1.0):
        """The weakest allowed drive of the same family and Vt that is factor times stronger, else the strongest."""
        parts = self.parts(name)
        if not parts:
            return None
        drive = drive_value(parts["drive"])
        choices = []
        for candidate in self.families.get(parts["base"], []):
            other = self.parts(candidate)
            strength = drive_value(other["drive"])
            if other["vt"] == parts["vt"] and strength > drive and candidate in self.allowed \
                    and self.same_pins(name, candidate):
                choices.append((strength, other["variant"], candidate))
        choices.sort()
        enough = [choice for choice in choices if choice[0] >= drive * factor]
        return (enough[0] if enough else choices[-1])[2] if choices else None

    def hold_buffer(self):
        """The weakest allowed buffer of the slowest Vt."""
        choices = []
        for name in self.families.get("BUF", []):
            parts = self.parts(name)
            if name in self.allowed:
                choices.append((VT_SPEED[parts["vt"]], drive_value(parts["drive"]), parts["variant"], name))
        if not choices:
            raise InputError("no allowed buffer in the library")
        return min(choices)[3]

    def strong_buffer(self):
        choices = []
        for name in self.families.get("BUF", []):
            parts = self.parts(name)
            if name in self.allowed and parts["vt"] == "R" and drive_value(parts["drive"]) <= LIMIT_BUFFER_DRIVE:
                choices.append((drive_value(parts["drive"]), parts["variant"], name))
        if not choices:
            raise InputError("no allowed RVT buffer in the library")
        return max(choices)[2]


def split_pin(pin):
    inst, _, name = pin.rpartition("/")
    return inst, name


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise InputError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


# Plan

class Plan:
    def __init__(self, round_number, units, components, nets, library, dont_touch):
        self.round = round_number
        self.units = units
        self.components = components
        self.nets = nets
        self.library = library
        self.dont_touch = dont_touch
        self.replaced = {}
        self.buffers = []
        self.reroute = set()
        self.movable = set()
        self.commands = []
        self.undo = []
        self.notes = []
        self.pin_nets = {}
        for name, net in nets.items():
            for connection in net.connections:
                self.pin_nets[connection] = name

    def master(self, inst):
        return self.replaced.get(inst, self.components[inst].master)

    def net_of(self, pin):
        return self.pin_nets.get(split_pin(pin)) or self.pin_nets.get(("PIN", pin))

    def driver(self, net_name):
        for inst, pin in self.nets[net_name].connections:
            if inst == "PIN":
                continue
            master = self.library.masters.get(self.components[inst].master) if inst in self.components else None
            if master and master.pins.get(pin, ("",))[0] == "OUTPUT":
                return inst, pin
        ports = [connection for connection in self.nets[net_name].connections if connection[0] == "PIN"]
        return ports[0] if ports else None

    def inst_nets(self, inst):
        master = self.library.masters.get(self.components[inst].master)
        names = []
        for pin in (master.pins if master else {}):
            net = self.pin_nets.get((inst, pin))
            if net:
                names.append(net)
        return names

    def changeable(self, inst):
        if inst not in self.components or inst in self.dont_touch:
            return False
        if not self.library.sizable(self.master(inst)):
            return False
        return not any(self.nets[net].use == "CLOCK" for net in self.inst_nets(inst))

    def location(self, inst):
        component = self.components[inst]
        return component.x / self.units, component.y / self.units

    def replace(self, inst, new_master, reason):
        old = self.master(inst)
        self.replaced[inst] = new_master
        self.commands.append(f"replace_cell {tcl_word(inst)} {new_master}")
        self.undo.append(f"replace_cell {tcl_word(inst)} {old}")
        if not self.library.same_footprint(self.components[inst].master, new_master):
            self.movable.add(inst)
            self.reroute.update(self.inst_nets(inst))
        self.notes.append(f"{reason}: {inst} {old} to {new_master}")

    def insert_buffer(self, cell, net, load_pins, kind, location=None):
        """Put a buffer in front of load pins of one net, placed at the first load unless told."""
        prefix = f"eco{self.round}_{kind}{len(self.buffers) + 1}_"
        location = location or self.location(split_pin(load_pins[0])[0])
        pins = " ".join(tcl_word(pin)[1:-1] for pin in load_pins)
        self.commands.append(f"insert_buffer -buffer_cell {cell} -load_pins [get_pins {{{pins}}}] "
                             f"-location {{{location[0]:.3f} {location[1]:.3f}}} -buffer_name {prefix} "
                             f"-net_name {prefix}")
        self.undo.append(f"eco_remove_buffer {prefix}")
        self.buffers.append({"prefix": prefix, "cell": cell, "net": net, "load_pins": load_pins})
        self.reroute.add(net)

    # Slew, capacitance and fanout
    def repair_limits(self, misses, setup_ends, setup_margin, window):
        room = {}
        for ends in setup_ends.values():
            for pin, slack in ends.items():
                room[pin] = min(slack - setup_margin, room.get(pin, math.inf))
        window -= setup_margin
        worst = {}
        for rows in misses.values():
            for kind, pin, limit, value, slack in rows:
                if (kind, pin) not in worst or slack < worst[(kind, pin)][2]:
                    worst[(kind, pin)] = (limit, value, slack)
        done = set()
        for (kind, pin), (limit, value, slack) in sorted(worst.items(), key=lambda item: item[1][2]):
            net = self.net_of(pin)
            if net is None or self.nets[net].use == "CLOCK":
                self.notes.append(f"{kind} {pin}: " + ("no net found" if net is None else f"clock net {net}")
                                  + ", left alone")
                continue
            if net in done:
                continue
            done.add(net)
            driver = self.driver(net)
            loads = [connection for connection in self.nets[net].connections
                     if connection != driver and connection[0] != "PIN"]
            if driver is None or not loads:
                self.notes.append(f"{kind} {pin}: net {net} has no driver or no cell load, left alone")
                continue

            # A slow edge is mended by a stronger driver, by at most LIMIT_STEP
            # a round, since its larger input load slows the stage before it
            if kind == "slew" and driver[0] != "PIN" and self.changeable(driver[0]) and driver[0] not in self.replaced:
                stronger = self.library.larger(self.master(driver[0]), min(value / limit * 1.1, LIMIT_STEP))
                if stronger:
                    self.replace(driver[0], stronger, f"{kind} {pin} {value:.1f} over {limit:.1f}")
                    continue

            # A driver that cannot grow gets a buffer beside it for all of its
            # cell loads
            if kind == "slew":
                self.insert_buffer(self.library.strong_buffer(), net, [f"{inst}/{name}" for inst, name in loads],
                                   "limit", self.location(driver[0]) if driver[0] != "PIN" else None)
                self.notes.append(f"{kind} {pin} {value:.1f} over {limit:.1f}: {net} buffered at its driver")
                continue

            # Otherwise the farthest loads move behind a buffer, as many as the
            # miss asks. A load limit is the same for every size of a driver
            # where the constraints set it, so an upsize would not serve.
            # Only register inputs with setup room for the buffer may move,
            # since the slack of other loads is not known here.
            if kind == "fanout":
                count = len(loads) - int(limit) + 1
            else:
                count = math.ceil(len(loads) * (1 - 0.9 * limit / value))
            count = max(1, min(count, len(loads) - 1)) if len(loads) > 1 else 1
            safe = [load for load in loads if self.setup_room(load, room, window) >= SETUP_BUFFER_PS]
            if not safe:
                self.notes.append(f"{kind} {pin}: no load of {net} has setup room for a buffer, left alone")
                continue
            origin = self.location(driver[0]) if driver[0] != "PIN" else None
            if origin:
                safe.sort(key=lambda load: -(abs(self.location(load[0])[0] - origin[0]) +
                                             abs(self.location(load[0])[1] - origin[1])))
            moved = [f"{inst}/{name}" for inst, name in safe[:count]]
            self.insert_buffer(self.library.strong_buffer(), net, moved, "limit")
            self.notes.append(f"{kind} {pin} {value:.1f} over {limit:.1f}: {len(moved)} of {len(loads)} loads of "
                              f"{net} behind a buffer, {count} asked")
        return len(worst)

    def setup_room(self, load, room, window):
        """Setup slack at a register input, the window where the reports do not list it, else none."""
        inst, pin = load
        parts = self.library.parts(self.components[inst].master) if inst in self.components else None
        if not parts or not parts["base"].startswith(("DFF", "SDF")) or pin in ("CLK", "QN", "Q"):
            return -math.inf
        return room.get(f"{inst}/{pin}", window)

    # Setup
    def repair_setup(self, paths, margin):
        gains = {}
        targets = []
        for timing_path in sorted(paths, key=lambda item: item.slack):
            need = margin - timing_path.slack
            if need <= 0 or timing_path.endpoint in targets:
                continue
            targets.append(timing_path.endpoint)
            ends = {timing_path.startpoint, timing_path.endpoint}
            stages = [stage for stage in timing_path.stages if "/" in stage.pin]
            gain = sum(gains.get(split_pin(stage.pin)[0], 0.0) for stage in stages)

            # Take the slowest stages first: a faster Vt where there is one,
            # else the next drive strength for a stage with a real load
            for stage in sorted(stages, key=lambda item: -item.delay):
                if gain >= need * COVER:
                    break
                inst = split_pin(stage.pin)[0]
                if inst in ends or inst in gains or inst in self.replaced or not self.changeable(inst):
                    continue
                faster = self.library.faster_vt(self.master(inst))
                estimate = VT_SWAP_GAIN * stage.delay
                if faster is None and stage.load is not None and stage.load >= UPSIZE_MIN_LOAD_FF:
                    faster = self.library.larger(self.master(inst))
                    estimate = UPSIZE_GAIN * stage.delay
                if faster is None:
                    continue
                self.replace(inst, faster, f"setup {timing_path.endpoint} {timing_path.slack:+.1f} ps")
                gains[inst] = estimate
                gain += estimate
            if gain < need * COVER:
                self.notes.append(f"setup {timing_path.endpoint}: {gain:.1f} of {need:.1f} ps found")
        return len(targets)

    # Hold
    def repair_hold(self, hold_ends, setup_ends, hold_margin, setup_margin, window):
        worst = {}
        for ends in hold_ends.values():
            for pin, slack in ends.items():
                if slack < hold_margin:
                    worst[pin] = min(slack, worst.get(pin, math.inf))
        room = {}
        for ends in setup_ends.values():
            for pin, slack in ends.items():
                room[pin] = min(slack, room.get(pin, math.inf))
        for pin, slack in sorted(worst.items(), key=lambda item: item[1]):
            inst, _ = split_pin(pin)
            if inst not in self.components:
                self.notes.append(f"hold {pin}: a port, left alone")
                continue

            # Pad the pin with buffers, as many as the setup slack of the same
            # pin leaves room for. An endpoint that the setup reports do not
            # list has at least the window.
            setup_room = room.get(pin, window) - setup_margin
            count = min(math.ceil((hold_margin - slack) / HOLD_BUFFER_PS), HOLD_BUFFERS_MAX,
                        int(setup_room // SETUP_BUFFER_PS))
            if count < 1:
                self.notes.append(f"hold {pin}: {slack:+.1f} ps, no setup room ({setup_room:.1f} ps)")
                continue
            cell = self.library.hold_buffer()
            for _ in range(count):
                self.insert_buffer(cell, self.net_of(pin), [pin], "hold")
            self.notes.append(f"hold {pin}: {slack:+.1f} ps, {count} x {cell}")
        return len(worst)


def write_plan(plan, level, kind, out, summary):
    path = Path(out)
    lines = [f"# ECO round {plan.round} on {level}, {kind}: {summary}"]
    lines += [f"# {note}" for note in plan.notes]
    if plan.reroute:
        lines.append("eco_reroute {" + " ".join(tcl_word(net)[1:-1] for net in sorted(plan.reroute)) + "}")
    lines += plan.commands
    if plan.movable:
        lines.append("lappend eco_movable " + " ".join(tcl_word(inst) for inst in sorted(plan.movable)))
    path.write_text("\n".join(lines) + "\n")
    undo = [f"# Undo of ECO round {plan.round} on {level}, {kind}"] + plan.undo[::-1]
    path.with_name(path.stem + "_undo.tcl").write_text("\n".join(undo) + "\n")
    record = {
        "round": plan.round,
        "kind": kind,
        "replaced": {inst: [plan.components[inst].master, new] for inst, new in plan.replaced.items()},
        "buffers": plan.buffers,
        "reroute": sorted(plan.reroute),
        "movable": sorted(plan.movable),
    }
    path.with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")


def command_plan(options):
    folder = Path(options.reports)
    units, components, nets = read_def(options.def_file)
    masters, dont_touch = read_cells(options.cells)
    plan = Plan(options.round, units, components, nets, Library(masters, options.dont_use), dont_touch)
    if options.kind == "limits":
        misses = plan.repair_limits(parse_limits(folder / "limits.rpt"), parse_ends(folder / "setup.rpt"),
                                    options.setup_margin, options.window)
    elif options.kind == "setup":
        misses = plan.repair_setup(parse_paths(folder / "setup_paths.rpt"), options.setup_margin)
    else:
        misses = plan.repair_hold(parse_ends(folder / "hold.rpt"), parse_ends(folder / "setup.rpt"),
                                  options.hold_margin, options.setup_margin, options.window)
    edits = len(plan.commands)
    summary = f"{misses} misses, {len(plan.replaced)} cells changed and {len(plan.buffers)} buffers"
    write_plan(plan, options.level, options.kind, options.out, summary)
    print(f"eco: round {options.round}, {options.kind}: {summary}")
    for note in plan.notes:
        print(f"eco:   {note}")
    print(f"eco: round {options.round} plans {edits} edits in {options.out}")
    return 0


# Judgement of a round and check of the whole ECO

def compare_timing(before_folder, after_folder, setup_margin, hold_margin, quiet=False):
    """Faults (new or worse misses) and, by kind, the count and total of the misses before and after."""
    faults = []
    rows = []
    totals = {}
    for kind, margin in (("setup", setup_margin), ("hold", hold_margin)):
        before = parse_ends(Path(before_folder) / f"{kind}.rpt")
        after = parse_ends(Path(after_folder) / f"{kind}.rpt")
        if set(before) != set(after):
            raise InputError(f"{kind}: scenes {sorted(before)} before and {sorted(after)} after")
        total = [0, 0, 0.0, 0.0]
        for scene in sorted(before):
            old, new = before[scene], after[scene]
            old_misses = {pin for pin, slack in old.items() if slack < margin}
            new_misses = {pin for pin, slack in new.items() if slack < margin}
            repaired = old_misses - new_misses
            appeared = new_misses - old_misses
            worse = {pin for pin in old_misses & new_misses if new[pin] < old[pin] - RESOLUTION - 1e-9}
            rows.append((kind, scene, min(old.values(), default=None), min(new.values(), default=None),
                         len(old_misses), len(repaired), len(new_misses), len(appeared)))
            total[0] += len(old_misses)
            total[1] += len(new_misses)
            total[2] += sum(margin - old[pin] for pin in old_misses)
            total[3] += sum(margin - new[pin] for pin in new_misses)
            for pin in sorted(appeared):
                faults.append(f"{kind} {scene}: new miss at {pin}, {new[pin]:+.1f} ps"
                              + (f" (was {old[pin]:+.1f})" if pin in old else ""))
            for pin in sorted(worse):
                faults.append(f"{kind} {scene}: {pin} worse, {old[pin]:+.1f} to {new[pin]:+.1f} ps")
            if not quiet:
                for pin in sorted(repaired, key=lambda name: (old[name], name))[:10]:
                    print(f"eco: {kind} {scene}: repaired {pin}, {old[pin]:+.1f} to "
                          + (f"{new[pin]:+.1f} ps" if pin in new else "out of the window"))
        totals[kind] = total
    before = parse_limits(Path(before_folder) / "limits.rpt")
    after = parse_limits(Path(after_folder) / "limits.rpt")
    total = [0, 0, 0.0, 0.0]
    for scene in sorted(set(before) | set(after)):
        old = {(kind, pin): slack for kind, pin, _, _, slack in before.get(scene, [])}
        new = {(kind, pin): slack for kind, pin, _, _, slack in after.get(scene, [])}
        rows.append(("limits", scene, None, None, len(old), len(set(old) - set(new)), len(new),
                     len(set(new) - set(old))))
        total[0] += len(old)
        total[1] += len(new)
        total[2] -= sum(old.values())
        total[3] -= sum(new.values())
        for kind, pin in sorted(set(new) - set(old)):
            faults.append(f"{kind} {scene}: new miss at {pin}")
        for key in sorted(set(new) & set(old)):
            if new[key] < old[key] - RESOLUTION - 1e-9:
                faults.append(f"{key[0]} {scene}: {key[1]} worse, {old[key]:+.1f} to {new[key]:+.1f}")
    totals["limits"] = total
    print("eco: worst slack in ps of the endpoints in the window (none where it holds none), and counts of misses")
    print("eco: check    scene      worst before  worst after  misses  repaired  left  new")
    for kind, scene, worst_old, worst_new, old_count, repaired, new_count, appeared in rows:
        old_text = "none" if worst_old is None else f"{worst_old:+.1f}"
        new_text = "none" if worst_new is None else f"{worst_new:+.1f}"
        print(f"eco: {kind:8} {scene:10} {old_text:>12} {new_text:>12} {old_count:7} {repaired:9} {new_count:5} "
              f"{appeared:4}")
    return faults, totals


def command_judge(options):
    """Keep a round's edits only if they made no miss new or worse and mended some of their kind."""
    faults, totals = compare_timing(options.before, options.after, options.setup_margin, options.hold_margin,
                                    quiet=True)
    count_before, count_after, total_before, total_after = totals[options.kind]
    for fault in faults[:20]:
        print(f"eco:   {fault}")
    if faults:
        print(f"eco: judged rejected, {len(faults)} misses new or worse")
    elif count_after >= count_before and total_after >= total_before:
        print(f"eco: judged rejected, the {options.kind} misses did not improve")
    else:
        print(f"eco: judged accepted, {options.kind} misses {count_before} to {count_after}, "
              f"total {total_before:.1f} to {total_after:.1f}")
    return 0


def match_buffers(names, buffers, what, faults):
    """Give each new cell or net to the planned buffer whose name it carries, one each."""
    found = {buffer["prefix"]: [] for buffer in buffers}
    for name in sorted(names):
        owners = [prefix for prefix in found if name.startswith(prefix) and name[len(prefix):].isdigit()]
        if len(owners) == 1:
            found[owners[0]].append(name)
        else:
            faults.append(f"{what} {name} was added outside the plans")
    for prefix, matched in found.items():
        if len(matched) != 1:
            faults.append(f"buffer {prefix} brought {len(matched)} new {what}s where one was planned")


def compare_design(before_def, after_def, plans, ignore_masters):
    faults = []
    _, old_components, old_nets = read_def(before_def)
    _, new_components, new_nets = read_def(after_def)
    ignored = set(ignore_masters)
    old_components = {name: item for name, item in old_components.items() if item.master not in ignored}
    new_components = {name: item for name, item in new_components.items() if item.master not in ignored}

    replaced = {}
    buffers = []
    reroute = set()
    movable = set()
    for plan in plans:
        for inst, (_, new) in plan["replaced"].items():
            replaced[inst] = new
        buffers += plan["buffers"]
        reroute.update(plan["reroute"])
        movable.update(plan["movable"])

    # Cells
    added = set(new_components) - set(old_components)
    removed = set(old_components) - set(new_components)
    for name in sorted(removed):
        faults.append(f"cell {name} was removed")
    match_buffers(added, buffers, "cell", faults)
    for name in sorted(set(old_components) & set(new_components)):
        old, new = old_components[name], new_components[name]
        expected = replaced.get(name, old.master)
        if new.master != expected:
            faults.append(f"cell {name} is {new.master}, where the plan leaves {expected}")
        if (old.x, old.y, old.orient) != (new.x, new.y, new.orient) and name not in movable:
            faults.append(f"cell {name} moved from ({old.x}, {old.y}) to ({new.x}, {new.y})")
    moved = [name for name in movable if name in new_components and name in old_components and
             (old_components[name].x, old_components[name].y) != (new_components[name].x, new_components[name].y)]

    # Nets
    new_net_names = set(new_nets) - set(old_nets)
    planned_connections = {buffer["net"] for buffer in buffers}
    for name in sorted(set(old_nets) - set(new_nets)):
        faults.append(f"net {name} was removed")
    match_buffers(new_net_names, buffers, "net", faults)
    connected = set()
    rerouted = set()
    for name in sorted(set(old_nets) & set(new_nets)):
        old, new = old_nets[name], new_nets[name]
        if old.connections != new.connections:
            connected.add(name)
            if name not in planned_connections:
                faults.append(f"net {name} changed its pins outside the plan")
        if old.route != new.route:
            rerouted.add(name)
        if old.routed and not new.routed:
            faults.append(f"net {name} lost its route")
    for name in sorted((planned_connections & set(old_nets)) - connected):
        faults.append(f"net {name} was planned to change its pins but did not")
    for name in sorted(new_net_names):
        if not new_nets[name].routed and len(new_nets[name].connections) > 1:
            faults.append(f"new net {name} is not routed")
    expected_routes = reroute | connected
    outside = sorted(rerouted - expected_routes)

    print(f"eco: cells: {len(replaced)} changed, {len(added)} added, {len(moved)} of {len(movable)} movable moved, "
          f"{len(removed)} removed")
    print(f"eco: nets: {len(connected)} with new pins, {len(new_net_names)} new, {len(rerouted & expected_routes)} "
          f"of {len(expected_routes)} planned routed again, {len(rerouted) - len(rerouted & expected_routes)} others")
    if outside:
        print(f"eco: nets rerouted outside the plan, which the router moves to make way: {len(outside)}")
        for name in outside[:20]:
            print(f"eco:   {name}")
    return faults


def command_check(options):
    plans = []
    for path in options.plans:
        try:
            plans.append(json.loads(Path(path).read_text()))
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read plan {path}: {error}")
    faults, _ = compare_timing(options.before, options.after, options.setup_margin, options.hold_margin)
    faults += compare_design(options.before_def, options.after_def, plans, options.ignore_masters)
    for fault in faults:
        print(f"eco: FAIL {fault}")
    if faults:
        print(f"eco: check failed, {len(faults)} faults")
        return 1
    print("eco: check passed, every change was planned and no miss is new or worse")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Timing ECO decisions on a routed level")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan", help="plan one kind of edits from the stage's reports")
    plan.add_argument("--level", required=True)
    plan.add_argument("--kind", required=True, choices=["limits", "setup", "hold"])
    plan.add_argument("--reports", required=True, help="folder of setup.rpt, hold.rpt, setup_paths.rpt, limits.rpt")
    plan.add_argument("--def", dest="def_file", required=True, help="the design as the reports saw it")
    plan.add_argument("--cells", required=True, help="masters and dont_touch cells written by the stage")
    plan.add_argument("--dont-use", nargs="*", default=[])
    plan.add_argument("--round", type=int, default=1)
    plan.add_argument("--setup-margin", type=float, default=0.0, help="ps")
    plan.add_argument("--hold-margin", type=float, default=0.0, help="ps")
    plan.add_argument("--window", type=float, default=100.0, help="ps below which the reports list every endpoint")
    plan.add_argument("--out", required=True)
    judge = commands.add_parser("judge", help="judge the timing after one kind of edits")
    judge.add_argument("--kind", required=True, choices=["limits", "setup", "hold"])
    for command in (judge, commands.add_parser("check", help="compare the design and timing before and after")):
        command.add_argument("--before", required=True)
        command.add_argument("--after", required=True)
        command.add_argument("--setup-margin", type=float, default=0.0)
        command.add_argument("--hold-margin", type=float, default=0.0)
    check = commands.choices["check"]
    check.add_argument("--before-def", required=True)
    check.add_argument("--after-def", required=True)
    check.add_argument("--plans", nargs="*", default=[])
    check.add_argument("--ignore-masters", nargs="*", default=[], help="filler cells")
    options = parser.parse_args()
    run = {"plan": command_plan, "judge": command_judge, "check": command_check}[options.command]
    try:
        return run(options)
    except InputError as error:
        print(f"eco: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
