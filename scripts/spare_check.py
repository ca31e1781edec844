#!/usr/bin/env python3
# Spare-cell groups of a placed level

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

import numpy

KINDS = [
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^BUF")),
    ("nand2", re.compile(r"^NAND2")),
    ("nor2", re.compile(r"^NOR2")),
    ("aoi", re.compile(r"^AOI")),
    ("oai", re.compile(r"^OAI")),
    ("xor", re.compile(r"^X(N)?OR2")),
    ("ao22", re.compile(r"^AO22")),
    ("flop", re.compile(r"^SDF")),
    ("tiehi", re.compile(r"^TIEHI")),
    ("tielo", re.compile(r"^TIELO")),
]
OPPOSITE_TIE = {"tiehi": "tielo", "tielo": "tiehi"}
SCAN_IN = "SI"
SCAN_ENABLE = "SE"
REPEATER = re.compile(r"^(BUF|HB|INV)")
SWAPPED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SKIPPED = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS",
               "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}


class Unreadable(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.size = None
        self.pins = {}
        self.uses = {}

    def signal_pins(self):
        return [pin for pin in self.pins if self.uses.get(pin, "SIGNAL") not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin in self.signal_pins() if self.pins[pin].startswith("OUTPUT")]

    def inputs(self):
        return [pin for pin in self.signal_pins() if self.pins[pin].startswith("INPUT")]


class Instance:
    def __init__(self, name, master, x, y, orient, placed):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = placed


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def plain(name):
    return name.replace("\\", "")


def read_lef(path, macros):
    macro = None
    pin = None
    block = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Skip the geometry of ports and obstructions
            if block:
                if words == ["END"]:
                    block = None
                continue

            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = macros[words[1]] = Macro(words[1])
                continue

            if pin is not None:
                if words[0] == "END" and words[1:] == [pin]:
                    if pin not in macro.pins:
                        raise Unreadable(f"{path}:{number}: pin {pin} of {macro.name} has no DIRECTION")
                    pin = None
                elif words[0] == "PORT":
                    block = "PORT"
                elif words[0] == "DIRECTION":
                    macro.pins[pin] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "USE":
                    macro.uses[pin] = words[1].rstrip(";")
                continue

            if words[0] == "END" and words[1:] == [macro.name]:
                if macro.cell_class is None or macro.size is None:
                    raise Unreadable(f"{path}:{number}: macro {macro.name} lacks CLASS or SIZE")
                macro = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "OBS":
                block = "OBS"
            elif words[0] == "CLASS":
                macro.cell_class = words[1].rstrip(";")
            elif words[0] == "SIZE":
                try:
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: cannot read the SIZE of {macro.name}: {line.strip()}")
            elif words[0] not in ("ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ",
                                  "DENSITY", "FIXEDMASK", "POWER"):
                raise Unreadable(f"{path}:{number}: unexpected line in macro {macro.name}: {line.strip()}")
    if macro is not None:
        raise Unreadable(f"{path}: macro {macro.name} is not closed")


def read_def(path):
    design = {"units": None, "name": None, "instances": [], "nets": {}, "pins": {}}
    with open(path, encoding="utf-8", errors="replace") as handle:
        number = 0
        section = None
        declared = 0
        net_state = "next"
        header = []
        net_start = 0
        for line in handle:
            number += 1
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # Nets, read line by line since the routes make up most of the file
            if section == "NETS":
                if net_state == "route":
                    if text.endswith(";"):
                        net_state = "next"
                    continue
                if net_state == "next":
                    if text.startswith("END NETS"):
                        if len(design["nets"]) != declared:
                            raise Unreadable(f"{path}: {len(design['nets'])} nets read, {declared} declared")
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise Unreadable(f"{path}:{number}: expected a net: {text[:80]}")
                    header = []
                    net_start = number
                    net_state = "head"
                words = text.split()
                ended = text.endswith(";")
                if "+" in words:
                    words = words[:words.index("+")]
                    net_state = "next" if ended else "route"
                elif ended:
                    words[-1] = words[-1].rstrip(";")
                    net_state = "next"
                header.extend(word for word in words if word)
                if net_state != "head":
                    name, connections = parse_net(header, path, net_start)
                    design["nets"][name] = connections
                continue

            # Components and pins, one statement each
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END " + section):
                    count = len(design["instances"]) if section == "COMPONENTS" else len(design["pins"])
                    if count != declared:
                        raise Unreadable(f"{path}: {count} {section.lower()} read, {declared} declared")
                    section = None
                    continue
                statement = text
                start = number
                while not statement.endswith(";"):
                    following = next(handle, None)
                    if following is None:
                        raise Unreadable(f"{path}:{start}: statement ends without a semicolon")
                    number += 1
                    statement += " " + following.strip()
                if section == "PINS":
                    words = statement.split()
                    if words[0] != "-":
                        raise Unreadable(f"{path}:{start}: expected a pin: {statement[:80]}")
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else None
                    design["pins"][words[1]] = direction
                else:
                    design["instances"].append(parse_component(statement, path, start))
                continue

            if section in DEF_SKIPPED:
                if text.split()[:2] == ["END", section]:
                    section = None
                continue

            # Header statements and sections
            words = text.split()
            keyword = words[0]
            if keyword in ("COMPONENTS", "PINS", "NETS"):
                section = keyword
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: cannot read the count of {keyword}")
                net_state = "next"
            elif keyword in DEF_SKIPPED:
                section = keyword
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            elif keyword in DEF_STATEMENTS:
                if keyword == "DESIGN":
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    try:
                        design["units"] = int(words[3])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: cannot read UNITS: {text}")
            else:
                raise Unreadable(f"{path}:{number}: unexpected statement: {text[:80]}")
        else:
            raise Unreadable(f"{path}: ends without END DESIGN")
    if section is not None:
        raise Unreadable(f"{path}: section {section} is not closed")
    if design["units"] is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def parse_component(statement, path, number):
    words = statement.split()
    if len(words) < 4 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: cannot read the component: {statement[:80]}")
    placement = PLACEMENT.search(statement)
    if placement:
        return Instance(words[1], words[2], int(placement.group(2)), int(placement.group(3)),
                        placement.group(4), True)
    if "UNPLACED" in words or words[3] == ";":
        return Instance(words[1], words[2], 0, 0, "N", False)
    raise Unreadable(f"{path}:{number}: cannot read the placement of {words[1]}: {statement[:80]}")


def parse_net(words, path, number):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: cannot read the net: {' '.join(words)[:80]}")
    name = words[1]
    connections = []
    position = 2
    while position < len(words):
        if words[position] != "(":
            raise Unreadable(f"{path}:{number}: net {name}: unexpected {words[position]}")
        try:
            close = words.index(")", position)
        except ValueError:
            raise Unreadable(f"{path}:{number}: net {name}: connection not closed")
        inside = words[position + 1:close]
        if len(inside) < 2:
            raise Unreadable(f"{path}:{number}: net {name}: cannot read ( {' '.join(inside)} )")
        connections.append((inside[0], inside[1]))
        position = close + 1
    return name, connections


def centre(instance, macro, units):
    width, height = macro.size
    if instance.orient in SWAPPED:
        width, height = height, width
    return instance.x / units + width / 2, instance.y / units + height / 2


class Connectivity:
    """Drivers and loads of each net of a level, and its spares."""

    def __init__(self, design, macros):
        self.macros = macros
        self.units = design["units"]
        self.instances = {instance.name: instance for instance in design["instances"]}
        self.ports = design["pins"]
        self.pin_nets = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.output_nets = defaultdict(list)
        problems = []
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "*":
                    continue
                self.pin_nets[(owner, pin)] = net

                # An input port drives its net, any other port loads it
                if owner == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.drivers[net].append((owner, pin))
                    else:
                        self.loads[net].append((owner, pin))
                    continue

                instance = self.instances.get(owner)
                if instance is None:
                    problems.append(f"net {net} names {owner}, which is no component")
                    continue
                direction = macros[instance.master].pins.get(pin)
                if direction is None:
                    problems.append(f"net {net} names pin {pin}, which {instance.master} does not have")
                    continue
                if direction.startswith("OUTPUT"):
                    self.drivers[net].append((owner, pin))
                    self.output_nets[owner].append(net)
                else:
                    self.loads[net].append((owner, pin))
        if problems:
            raise Unreadable("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))

        self.spares = set()
        self.by_place = {}
        for instance in design["instances"]:
            if instance.placed:
                self.by_place[place_of(instance)] = instance
            macro = macros[instance.master]
            if macro.cell_class != "CORE" or not macro.outputs():
                continue
            if not any(self.loads[net] for net in self.output_nets[instance.name]):
                self.spares.add(instance.name)

    def kind(self, name):
        return kind_of(self.instances[name].master) if name in self.instances else None

    def centre(self, name):
        instance = self.instances[name]
        return centre(instance, self.macros[instance.master], self.units)

    def loaded_nets(self, name):
        return [net for net in self.output_nets[name] if self.loads[net]]

    def source(self, net):
        """First driver of a net that is no buffer or inverter, and the inversions on the way."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            owner, pin = drivers[0]
            master = self.instances[owner].master if owner != "PIN" else ""
            repeater = REPEATER.match(master)
            if not repeater:
                return drivers[0], inversions
            inputs = self.macros[master].inputs()
            net = self.pin_nets.get((owner, inputs[0])) if len(inputs) == 1 else None
            inversions += repeater.group(1) == "INV"
        return None, inversions

    def describe(self, driver):
        owner, pin = driver
        if owner == "PIN":
            return f"port {pin}"
        return f"{plain(owner)} ({self.instances[owner].master})"


def place_of(instance):
    return instance.master, instance.x, instance.y, instance.orient


def cluster(points, reach):
    """Groups of point indices linked by centres within reach."""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // reach), int(y // reach))].append(index)
    for (column, row), members in grid.items():
        for index in members:
            x, y = points[index]
            for near_column in (column - 1, column, column + 1):
                for near_row in (row - 1, row, row + 1):
                    for other in grid.get((near_column, near_row), ()):
                        if other > index and (points[other][0] - x) ** 2 + (points[other][1] - y) ** 2 <= reach ** 2:
                            parent[root(other)] = root(index)
    groups = defaultdict(list)
    for index in range(len(points)):
        groups[root(index)].append(index)
    return sorted(groups.values(), key=lambda members: min(points[index] for index in members))


class Bit:
    def __init__(self, tie):
        self.label = plain(tie.name)
        self.tie = tie
        self.net = None
        self.driver = None
        self.moved = False
        self.problem = None


def counterpart(base, current, name):
    """The level's cell at the base cell's place, with the same master and orientation."""
    if base is current:
        return name
    instance = base.instances[name]
    found = current.by_place.get(place_of(instance)) if instance.placed else None
    return found.name if found else None


def find_revision_bits(pattern, base, current):
    matched = [instance for instance in base.instances.values()
               if instance.placed and fnmatch.fnmatchcase(plain(instance.name), pattern)]
    ties = sorted((instance for instance in matched if kind_of(instance.master) in OPPOSITE_TIE),
                  key=lambda item: plain(item.name))
    bits = []
    idle = []
    for tie in ties:
        loads = [load for net in base.output_nets[tie.name] for load in base.loads[net]]
        if not loads:
            idle.append(tie)
            continue
        bit = Bit(tie)
        bits.append(bit)

        # Follow the pins of the read logic into the level
        nets = set()
        for owner, pin in loads:
            if owner != "PIN":
                owner = counterpart(base, current, owner)
                if owner is None:
                    bit.problem = "a cell of its read logic is not at its base place"
                    break
            nets.add(current.pin_nets.get((owner, pin)))
        if bit.problem:
            continue
        if None in nets:
            bit.problem = "a pin of its read logic is open"
            continue
        if len(nets) > 1:
            bit.problem = f"its read logic is split over the nets {', '.join(sorted(nets))}"
            continue
        bit.net = nets.pop()

        # Take the bit's value from whatever tie drives it now
        drivers = current.drivers.get(bit.net, [])
        if len(drivers) != 1:
            bit.problem = f"net {bit.net} has {len(drivers)} drivers"
        elif current.kind(drivers[0][0]) not in OPPOSITE_TIE:
            bit.problem = f"net {bit.net} is driven by {current.describe(drivers[0])}, which is no tie cell"
        else:
            bit.driver = drivers[0][0]
            bit.moved = place_of(current.instances[bit.driver]) != place_of(tie)

    # Give each net to one bit only
    owners = defaultdict(list)
    for bit in bits:
        if bit.net and not bit.problem:
            owners[bit.net].append(bit)
    for net, sharing in owners.items():
        for bit in sharing[1:]:
            bit.problem = f"net {net} is also the bit of {sharing[0].label}"
            bit.driver = None
    return bits, idle, len(matched) - len(ties)


def pair(candidates):
    """A partner for as many bits as can have one, none shared, by augmenting paths."""
    holder = {}

    def augment(index, seen):
        for partner, _ in candidates[index]:
            if partner in seen:
                continue
            seen.add(partner)
            if partner not in holder or augment(holder[partner], seen):
                holder[partner] = index
                return True
        return False

    for index in range(len(candidates)):
        augment(index, set())
    return {index: partner for partner, index in holder.items()}


def scan_enable(current, leave_out):
    votes = Counter()
    for name, instance in current.instances.items():
        if kind_of(instance.master) != "flop" or name in current.spares or name in leave_out:
            continue
        driver, inversions = current.source(current.pin_nets.get((name, SCAN_ENABLE)))
        if driver and current.kind(driver[0]) not in OPPOSITE_TIE:
            votes[(driver, inversions % 2)] += 1
    return votes.most_common(1)[0][0] if votes else None


def scan_problems(current, flop, enable):
    problems = []
    driver, _ = current.source(current.pin_nets.get((flop, SCAN_IN)))
    if driver is None:
        problems.append(f"{SCAN_IN} is not driven")
    elif current.kind(driver[0]) in OPPOSITE_TIE:
        problems.append(f"{SCAN_IN} is tied by {current.describe(driver)}, so the flop is on no scan chain")
    elif driver[0] != "PIN" and current.kind(driver[0]) != "flop":
        problems.append(f"{SCAN_IN} comes from {current.describe(driver)}, which is neither a flop nor a port")
    chain = current.describe(driver) if driver else None

    driver, inversions = current.source(current.pin_nets.get((flop, SCAN_ENABLE)))
    if driver is None:
        problems.append(f"{SCAN_ENABLE} is not driven")
    elif current.kind(driver[0]) in OPPOSITE_TIE:
        problems.append(f"{SCAN_ENABLE} is tied by {current.describe(driver)}")
    elif enable and (driver, inversions % 2) != enable:
        problems.append(f"{SCAN_ENABLE} comes from {current.describe(driver)}, where the other flops have "
                        f"{current.describe(enable[0])}" + (" inverted" if enable[1] else ""))
    return problems, chain


def main():
    parser = argparse.ArgumentParser(description="spare-cell groups of a placed level, found by connectivity")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell and block LEFs")
    parser.add_argument("--base", metavar="DEF",
                        help="DEF of the released base layers, when the level is a metal-only change of it")
    parser.add_argument("--spares-used", type=int, default=0, help="spare cells that the change puts to use")
    parser.add_argument("--limit-um", type=float, required=True, help="farthest reach from a cell to a whole group")
    parser.add_argument("--link-um", type=float, default=5.0, help="spares this close form one group")
    parser.add_argument("--share", type=float, nargs=2, default=(0.5, 2.0), metavar=("LOW", "HIGH"),
                        help="spare share of the level's cells in percent")
    parser.add_argument("--revision", metavar="PATTERN", help="instance names of the revision tie cells in the base")
    parser.add_argument("--revision-bits", type=int, default=8, help="revision bits that the ties must drive")
    parser.add_argument("--pair-um", type=float, default=5.0, help="reach from a revision bit's tie to its partner")
    parser.add_argument("--show", type=int, default=5, help="cells over the limit to list")
    options = parser.parse_args()

    # Read the views
    macros = {}
    try:
        for path in options.lef:
            print(f"spare_check: reading {path}")
            read_lef(path, macros)
        print(f"spare_check: reading {options.def_path}")
        design = read_def(options.def_path)
        base_design = design
        if options.base:
            print(f"spare_check: reading {options.base} as the base")
            base_design = read_def(options.base)
    except OSError as error:
        print(f"spare_check: FAIL, cannot read {error.filename}: {error.strerror}")
        return 2
    except Unreadable as error:
        print(f"spare_check: FAIL, {error}")
        return 2
    level = design["name"] or options.def_path
    units = design["units"]
    if base_design["name"] != design["name"] or base_design["units"] != units:
        print(f"spare_check: FAIL, the base is {base_design['name']} at {base_design['units']} units per um, "
              f"the level {design['name']} at {units}")
        return 2
    unknown = sorted({instance.master for instance in design["instances"] + base_design["instances"]
                      if instance.master not in macros})
    if unknown:
        print(f"spare_check: FAIL, {len(unknown)} masters are in no LEF: {', '.join(unknown[:8])}")
        return 2
    print(f"spare_check: {level}: {len(design['instances'])} components, {len(design['nets'])} nets")

    # Index both layouts
    try:
        current = Connectivity(design, macros)
        base = current if base_design is design else Connectivity(base_design, macros)
    except Unreadable as error:
        print(f"spare_check: FAIL, {error}")
        return 2

    # Find the spares of the base layers
    logic = []
    unplaced = 0
    for instance in base_design["instances"]:
        macro = macros[instance.master]
        if macro.cell_class != "CORE" or not macro.signal_pins():
            continue
        if not instance.placed:
            unplaced += 1
            continue
        logic.append(instance)
    if unplaced:
        print(f"spare_check: {level}: {unplaced} standard cells are not placed and are left out")
    if not logic:
        print(f"spare_check: FAIL, {level} has no placed standard cells")
        return 2
    spares = [instance for instance in logic if instance.name in base.spares]
    served = [instance for instance in logic if instance.name not in base.spares]
    if not served:
        print(f"spare_check: FAIL, every standard cell of {level} is a spare")
        return 2
    if base is not current:
        print(f"spare_check: {level}: groups and reach are those of the base layers")
    failed = False

    # Find the revision bits. A partner that now drives a bit is counted with
    # the bits rather than as a used spare.
    bits, idle, others = [], [], 0
    if options.revision:
        bits, idle, others = find_revision_bits(options.revision, base, current)
    revision_ties = {bit.driver for bit in bits if bit.driver}

    # Sort the spares into used and free
    used, free, revision, lost = [], [], [], []
    for instance in spares:
        name = counterpart(base, current, instance.name)
        if name is None:
            lost.append(instance)
        elif name in current.spares:
            free.append(name)
        elif name in revision_ties:
            revision.append(name)
        else:
            used.append(name)
    used.sort(key=plain)

    # Count the kinds
    kinds = Counter(kind_of(instance.master) for instance in spares)
    used_kinds = Counter(current.kind(name) for name in used)
    free_kinds = Counter(current.kind(name) for name in free)
    bit_kinds = Counter(current.kind(name) for name in revision)
    share = 100.0 * len(spares) / len(logic)
    print(f"spare_check: {level}: {len(spares)} spares among {len(logic)} standard cells ({share:.2f}%), "
          f"{len(used)} used, {len(revision)} on revision bits, {len(free)} free")
    print(f"spare_check: {level}:   {'kind':9s} {'spares':>6s} {'used':>5s} {'bits':>5s} {'free':>5s}")
    for kind in [kind for kind, _ in KINDS] + ([None] if kinds[None] else []):
        print(f"spare_check: {level}:   {kind or 'other':9s} {kinds[kind]:6d} {used_kinds[kind]:5d} "
              f"{bit_kinds[kind]:5d} {free_kinds[kind]:5d}")
    print(f"FIGURE spare_cells {level} {len(spares)}")
    print(f"FIGURE spare_share_pct {level} {share:.2f}")
    print(f"FIGURE spare_used {level} {len(used)}")
    print(f"FIGURE spare_free {level} {len(free)}")
    for kind, _ in KINDS:
        print(f"FIGURE spare_used_{kind} {level} {used_kinds[kind]}")
        print(f"FIGURE spare_free_{kind} {level} {free_kinds[kind]}")
    missing = [kind for kind, _ in KINDS if not kinds[kind]]
    if missing:
        print(f"spare_check: {level}: MISS, no spare of kind {', '.join(missing)}")
        failed = True
    if not options.share[0] <= share <= options.share[1]:
        print(f"spare_check: {level}: MISS, spare share {share:.2f}% is outside "
              f"{options.share[0]:g}% to {options.share[1]:g}%")
        failed = True

    # Cluster the spares into groups
    spare_points = [centre(instance, macros[instance.master], units) for instance in spares]
    groups = cluster(spare_points, options.link_um) if spares else []
    whole = []
    for members in groups:
        present = {kind_of(spares[index].master) for index in members}
        absent = [kind for kind, _ in KINDS if kind not in present]
        if absent:
            x = sum(spare_points[index][0] for index in members) / len(members)
            y = sum(spare_points[index][1] for index in members) / len(members)
            print(f"spare_check: {level}:   group of {len(members)} at ({x:.1f}, {y:.1f}) um lacks {', '.join(absent)}")
        else:
            whole.append(members)
    print(f"spare_check: {level}: {len(groups)} groups, {len(whole)} whole, {len(groups) - len(whole)} not whole")
    print(f"FIGURE spare_groups_whole {level} {len(whole)}")

    # Measure every cell's reach to its nearest whole group
    points = numpy.array([centre(instance, macros[instance.master], units) for instance in served])
    nearest = numpy.full(len(served), numpy.inf)
    for members in whole:
        reach = numpy.zeros(len(served))
        for index in members:
            offset = points - numpy.array(spare_points[index])
            reach = numpy.maximum(reach, numpy.hypot(offset[:, 0], offset[:, 1]))
        nearest = numpy.minimum(nearest, reach)
    worst = int(numpy.argmax(nearest))
    over = int(numpy.count_nonzero(nearest > options.limit_um))
    cell = served[worst]
    where = f"({points[worst][0]:.2f}, {points[worst][1]:.2f}) um"
    if whole:
        print(f"spare_check: {level}: worst reach {nearest[worst]:.2f} um from {plain(cell.name)} "
              f"({cell.master}) at {where}, limit {options.limit_um:g} um")
        print(f"FIGURE spare_reach_worst_um {level} {nearest[worst]:.2f}")
    else:
        print(f"spare_check: {level}: MISS, no whole group, so no cell is in reach")
        failed = True
    if over and whole:
        print(f"spare_check: {level}: MISS, {over} of {len(served)} cells are farther than {options.limit_um:g} um")
        for index in numpy.argsort(-nearest)[:options.show]:
            instance = served[index]
            print(f"spare_check: {level}:   {nearest[index]:.2f} um {plain(instance.name)} "
                  f"at ({points[index][0]:.2f}, {points[index][1]:.2f}) um")
        failed = True

    # Name the used spares and check that the flops among them shift
    if lost:
        print(f"spare_check: {level}: MISS, {len(lost)} spares of the base are not at their place, first "
              f"{', '.join(plain(instance.name) for instance in lost[:options.show])}")
        failed = True
    enable = scan_enable(current, set(used)) if any(current.kind(name) == "flop" for name in used) else None
    for name in used:
        nets = current.loaded_nets(name)
        text = f"spare_check: {level}:   used {plain(name)} ({current.instances[name].master}) drives " \
               f"{', '.join(sorted(nets)[:3])}" + (f" and {len(nets) - 3} more" if len(nets) > 3 else "")
        if current.kind(name) != "flop":
            print(text)
            continue
        problems, chain = scan_problems(current, name, enable)
        if problems:
            print(f"{text}, MISS, {', '.join(problems)}")
            failed = True
        else:
            print(f"{text}, {SCAN_IN} from {chain}")
    if len(used) != options.spares_used:
        hint = "" if base is not current else ", and only a change checked against --base can use spares"
        print(f"spare_check: {level}: MISS, {len(used)} spares used where {options.spares_used} were expected{hint}")
        failed = True
    else:
        print(f"spare_check: {level}: {len(used)} spares used, as expected")

    # Pair each revision bit with a free tie of the other value, none shared
    if options.revision:
        print(f"spare_check: {level}: {len(bits)} revision bits from the ties that match {options.revision}, "
              f"{options.revision_bits} expected")
        if others:
            print(f"spare_check: {level}:   {others} other matches are not tie cells")
        for tie in idle:
            hint = ", so a moved bit needs the released DEF as --base" if base is current else ""
            print(f"spare_check: {level}:   {plain(tie.name)} drives nothing in the base{hint}")
        if len(bits) != options.revision_bits:
            print(f"spare_check: {level}: MISS, {len(bits)} revision bits found where "
                  f"{options.revision_bits} were asked for")
            failed = True

        free_ties = sorted(name for name in current.spares
                           if current.kind(name) in OPPOSITE_TIE and current.instances[name].placed)
        candidates = []
        for bit in bits:
            reachable = []
            if bit.driver:
                x, y = current.centre(bit.driver)
                wanted = OPPOSITE_TIE[current.kind(bit.driver)]
                for name in free_ties:
                    if current.kind(name) == wanted:
                        partner_x, partner_y = current.centre(name)
                        distance = ((partner_x - x) ** 2 + (partner_y - y) ** 2) ** 0.5
                        if distance <= options.pair_um:
                            reachable.append((name, distance))
            candidates.append(sorted(reachable, key=lambda item: (item[1], plain(item[0]))))
        partners = pair(candidates)
        holders = {partner: index for index, partner in partners.items()}

        unpaired = 0
        for index, bit in enumerate(bits):
            if bit.problem:
                print(f"spare_check: {level}:   {bit.label}: MISS, {bit.problem}")
                unpaired += 1
                continue
            kind = current.kind(bit.driver)
            text = f"spare_check: {level}:   {bit.label}: {bit.net} = {1 if kind == 'tiehi' else 0}"
            if bit.moved:
                text += f" from {plain(bit.driver)} (moved)"
            if index in partners:
                distance = dict(candidates[index])[partners[index]]
                print(f"{text}, partner {plain(partners[index])} at {distance:.2f} um")
                continue
            unpaired += 1
            if candidates[index]:
                taken = ", ".join(f"{plain(name)} is the partner of {bits[holders[name]].label}"
                                  for name, _ in candidates[index])
                print(f"{text}, MISS, no partner of its own ({taken})")
            else:
                print(f"{text}, MISS, no free {OPPOSITE_TIE[kind]} within {options.pair_um:g} um")
        print(f"FIGURE spare_revision_bits {level} {len(bits)}")
        print(f"FIGURE spare_revision_moved {level} {sum(bit.moved for bit in bits)}")
        print(f"FIGURE spare_revision_unpaired {level} {unpaired}")
        if unpaired:
            failed = True

    if failed:
        print(f"spare_check: {level}: FAIL")
        return 1
    print(f"spare_check: {level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
