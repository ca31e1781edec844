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
    design = {"units": None, "name": None, "instances": [], "nets": {}, "pins": set()}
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
                    design["pins"].add(words[1])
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


def find_spares(design, macros):
    # Index each instance's output nets and each net's loads
    masters = {instance.name: instance.master for instance in design["instances"]}
    output_nets = defaultdict(list)
    loads = Counter()
    problems = []
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                loads[net] += 1
                continue
            if owner == "*":
                continue
            master = masters.get(owner)
            if master is None:
                problems.append(f"net {net} names {owner}, which is no component")
                continue
            direction = macros[master].pins.get(pin)
            if direction is None:
                problems.append(f"net {net} names pin {pin}, which {master} does not have")
                continue
            if direction.startswith("OUTPUT"):
                output_nets[owner].append(net)
            else:
                loads[net] += 1
    if problems:
        raise Unreadable("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))

    spares = set()
    for instance in design["instances"]:
        macro = macros[instance.master]
        if macro.cell_class != "CORE" or not macro.outputs():
            continue
        if all(loads[net] == 0 for net in output_nets[instance.name]):
            spares.add(instance.name)
    return spares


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


def main():
    parser = argparse.ArgumentParser(description="spare-cell groups of a placed level, found by connectivity")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="cell and block LEFs")
    parser.add_argument("--limit-um", type=float, required=True, help="farthest reach from a cell to a whole group")
    parser.add_argument("--link-um", type=float, default=5.0, help="spares this close form one group")
    parser.add_argument("--share", type=float, nargs=2, default=(0.5, 2.0), metavar=("LOW", "HIGH"),
                        help="spare share of the level's cells in percent")
    parser.add_argument("--revision", metavar="PATTERN", help="instance names of the revision tie cells")
    parser.add_argument("--revision-bits", type=int, default=8, help="tie cells the pattern must find")
    parser.add_argument("--pair-um", type=float, default=5.0, help="reach from a revision tie to its partner")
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
    except OSError as error:
        print(f"spare_check: FAIL, cannot read {error.filename}: {error.strerror}")
        return 2
    except Unreadable as error:
        print(f"spare_check: FAIL, {error}")
        return 2
    level = design["name"] or options.def_path
    units = design["units"]
    unknown = sorted({instance.master for instance in design["instances"] if instance.master not in macros})
    if unknown:
        print(f"spare_check: FAIL, {len(unknown)} masters are in no LEF: {', '.join(unknown[:8])}")
        return 2
    print(f"spare_check: {level}: {len(design['instances'])} components, {len(design['nets'])} nets")

    # Find the spares
    try:
        spare_names = find_spares(design, macros)
    except Unreadable as error:
        print(f"spare_check: FAIL, {error}")
        return 2
    logic = []
    unplaced = 0
    for instance in design["instances"]:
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
    spares = [instance for instance in logic if instance.name in spare_names]
    used = [instance for instance in logic if instance.name not in spare_names]
    if not used:
        print(f"spare_check: FAIL, every standard cell of {level} is a spare")
        return 2
    failed = False

    # Count the kinds
    kinds = Counter(kind_of(instance.master) for instance in spares)
    share = 100.0 * len(spares) / len(logic)
    print(f"spare_check: {level}: {len(spares)} spares among {len(logic)} standard cells ({share:.2f}%)")
    for kind, _ in KINDS:
        print(f"spare_check: {level}:   {kind:9s} {kinds[kind]:5d}")
    if kinds[None]:
        print(f"spare_check: {level}:   {'other':9s} {kinds[None]:5d}")
    print(f"FIGURE spare_cells {level} {len(spares)}")
    print(f"FIGURE spare_share_pct {level} {share:.2f}")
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
    points = numpy.array([centre(instance, macros[instance.master], units) for instance in used])
    nearest = numpy.full(len(used), numpy.inf)
    for members in whole:
        reach = numpy.zeros(len(used))
        for index in members:
            offset = points - numpy.array(spare_points[index])
            reach = numpy.maximum(reach, numpy.hypot(offset[:, 0], offset[:, 1]))
        nearest = numpy.minimum(nearest, reach)
    worst = int(numpy.argmax(nearest))
    over = int(numpy.count_nonzero(nearest > options.limit_um))
    cell = used[worst]
    where = f"({points[worst][0]:.2f}, {points[worst][1]:.2f}) um"
    if whole:
        print(f"spare_check: {level}: worst reach {nearest[worst]:.2f} um from {plain(cell.name)} "
              f"({cell.master}) at {where}, limit {options.limit_um:g} um")
        print(f"FIGURE spare_reach_worst_um {level} {nearest[worst]:.2f}")
    else:
        print(f"spare_check: {level}: MISS, no whole group, so no cell is in reach")
        failed = True
    if over and whole:
        print(f"spare_check: {level}: MISS, {over} of {len(used)} cells are farther than {options.limit_um:g} um")
        for index in numpy.argsort(-nearest)[:options.show]:
            instance = used[index]
            print(f"spare_check: {level}:   {nearest[index]:.2f} um {plain(instance.name)} "
                  f"at ({points[index][0]:.2f}, {points[index][1]:.2f}) um")
        failed = True

    # Pair each revision tie with a spare tie of the other value
    if options.revision:
        matched = [instance for instance in logic if fnmatch.fnmatchcase(plain(instance.name), options.revision)]
        bits = [instance for instance in matched
                if instance.name not in spare_names and kind_of(instance.master) in OPPOSITE_TIE]
        print(f"spare_check: {level}: {len(bits)} revision ties match {options.revision}, "
              f"{options.revision_bits} expected")
        if len(matched) > len(bits):
            print(f"spare_check: {level}:   {len(matched) - len(bits)} other matches are not driving tie cells")
        if len(bits) != options.revision_bits:
            print(f"spare_check: {level}: MISS, {len(bits)} revision bits found where "
                  f"{options.revision_bits} were asked for")
            failed = True
        unpaired = 0
        for instance in sorted(bits, key=lambda item: plain(item.name)):
            kind = kind_of(instance.master)
            x, y = centre(instance, macros[instance.master], units)
            partners = []
            for spare, (spare_x, spare_y) in zip(spares, spare_points):
                if kind_of(spare.master) == OPPOSITE_TIE[kind]:
                    distance = ((spare_x - x) ** 2 + (spare_y - y) ** 2) ** 0.5
                    if distance <= options.pair_um:
                        partners.append((distance, plain(spare.name)))
            value = 1 if kind == "tiehi" else 0
            if partners:
                distance, partner = min(partners)
                print(f"spare_check: {level}:   {plain(instance.name)} = {value}, partner {partner} at {distance:.2f} um")
            else:
                print(f"spare_check: {level}:   {plain(instance.name)} = {value}, MISS, "
                      f"no spare {OPPOSITE_TIE[kind]} within {options.pair_um:g} um")
                unpaired += 1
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
