#!/usr/bin/env python3
# Spare check cases

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from spare_check import read_lef  # noqa: E402

SUFFIX = "_ASAP7_75t_R"
UNITS = 1000
SITE = 54
ROW_HEIGHT = 270
DIE = (40000, 24000)
MARGIN = 540
PITCH = 14 * SITE
GROUP_CENTRES = [(10000, 6000), (30000, 6000), (10000, 18000), (30000, 18000)]
GROUP_LINES = [
    [("inverter", "INVx1"), ("buffer", "BUFx2"), ("nand2", "NAND2xp33"), ("nor2", "NOR2xp33")],
    [("aoi", "AOI21xp33"), ("oai", "OAI21xp33"), ("xor", "XOR2xp5"), ("ao22", "AO22x1")],
    [("flop", "SDFHx1"), ("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")],
    [("tie", "TIELOx1")],
]
USED_MASTERS = ["INVx1", "NAND2xp33", "BUFx2", "NOR2xp33"]
REMOVED_GROUP = 3
CHANGED_GROUP = 1
EXTRA_GROUP = 2

# Revision bits 0 and 1 sit apart from bits 2 to 7, as at the top. A pair
# reaches the pairs next to it in its column and no farther.
REVISION = 0x11
REVISION_SPOTS = [(3000, 38), (3000, 51)] + [(20000, 14 + 11 * index) for index in range(6)]
SCAN_FLOPS = 4
SCAN_SPOT = (26000, 31)


def sites(microns):
    return -(-round(microns * UNITS) // SITE) * SITE


class Level:
    def __init__(self, macros):
        self.macros = macros
        self.rows = (DIE[1] - 2 * MARGIN) // ROW_HEIGHT
        self.taken = [[] for _ in range(self.rows)]
        self.components = []
        self.nets = {}
        self.ports = {}

    def row_of(self, y):
        return (y - MARGIN) // ROW_HEIGHT

    def width(self, master):
        return sites(self.macros[master + SUFFIX].size[0])

    def place(self, name, master, row, x):
        self.taken[row].append((x - SITE, x + self.width(master) + SITE))
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append((name, master + SUFFIX, x, MARGIN + row * ROW_HEIGHT, orient))

    def remove(self, prefix):
        self.components = [component for component in self.components if not component[0].startswith(prefix)]
        for net in list(self.nets):
            self.nets[net] = [(owner, pin) for owner, pin in self.nets[net] if not owner.startswith(prefix)]
            if not self.nets[net]:
                del self.nets[net]

    def free(self, row, x, width):
        return all(x + width <= start or x >= end for start, end in self.taken[row])

    def pins(self, master, direction):
        macro = self.macros[master + SUFFIX]
        return [pin for pin in macro.signal_pins() if macro.pins[pin] == direction]

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))

    def disconnect(self, owner, pin):
        for net in list(self.nets):
            if (owner, pin) in self.nets[net]:
                self.nets[net].remove((owner, pin))
                if not self.nets[net]:
                    del self.nets[net]
                return net
        raise KeyError(f"{owner} {pin} is on no net")

    def port(self, net, direction):
        self.connect(net, "PIN", net)
        self.ports[net] = direction

    def net_of(self, owner, pin):
        return next(net for net, connections in self.nets.items() if (owner, pin) in connections)

    def nearest(self, master, x, y, count):
        cells = [(abs(cx - x) + abs(cy - y), name) for name, cell_master, cx, cy, _ in self.components
                 if name.startswith("u_core.g") and cell_master == master + SUFFIX]
        return [name for _, name in sorted(cells)[:count]]


def build(macros):
    level = Level(macros)

    # Place and tie each spare group
    for group, (centre_x, centre_y) in enumerate(GROUP_CENTRES):
        first_row = level.row_of(centre_y) - 1
        for line, cells in enumerate(GROUP_LINES):
            widths = [level.width(master) for _, master in cells]
            x = centre_x - (sum(widths) // 2 // SITE) * SITE
            for (kind, master), width in zip(cells, widths):
                name = f"u_eco{group}.{kind}"
                level.place(name, master, first_row + line, x)
                x += width
                if kind == "tie":
                    level.connect(f"eco{group}_tie", name, "L")
                    continue
                for pin in level.pins(master, "INPUT"):
                    if pin == "CLK":
                        level.connect("gated_clk", name, pin)
                    else:
                        level.connect(f"eco{group}_tie", name, pin)
                if kind == "inverter":
                    level.connect(f"eco{group}_open", name, "Y")

    # Place each revision tie with its partner and its gate of the ID read
    level.port("read_id", "INPUT")
    for bit, (x, row) in enumerate(REVISION_SPOTS):
        value = REVISION >> bit & 1
        tie, partner = ("TIEHIx1", "TIELOx1") if value else ("TIELOx1", "TIEHIx1")
        name = f"u_revision.bit{bit}"
        level.place(name, tie, row, x)
        level.place(f"spare_revision_{bit}", partner, row, x + level.width(tie))
        level.place(f"u_id.g{bit}", "NAND2xp33", row, x + level.width(tie) + level.width(partner) + 2 * SITE)
        level.connect(f"revision_{bit}", name, "H" if value else "L")
        level.connect(f"revision_{bit}", f"u_id.g{bit}", "A")
        level.connect("read_id", f"u_id.g{bit}", "B")
        level.connect(f"id_{bit}", f"u_id.g{bit}", "Y")
        level.port(f"id_{bit}", "OUTPUT")

    # Place the clock gate of the flops
    gate_x = DIE[0] // 2 // SITE * SITE
    level.place("u_clock_gate", "ICGx1", level.row_of(DIE[1] // 2), gate_x)
    for pin, net in (("CLK", "clk"), ("ENA", "enable"), ("SE", "scan_en")):
        level.connect(net, "u_clock_gate", pin)
        level.port(net, "INPUT")
    level.connect("gated_clk", "u_clock_gate", "GCLK")

    # Chain the functional flops from scan_in to scan_out
    level.port("scan_in", "INPUT")
    chain = "scan_in"
    for index in range(SCAN_FLOPS):
        name = f"u_core.f{index}"
        level.place(name, "SDFHx1", SCAN_SPOT[1] + index % 2, SCAN_SPOT[0] + index // 2 * 2 * level.width("SDFHx1"))
        level.connect("gated_clk", name, "CLK")
        level.connect("scan_en", name, "SE")
        level.connect(chain, name, "SI")
        chain = f"scan_{index}"
        level.connect(chain, name, "QN")
    level.connect(chain, "PIN", "scan_out")
    level.ports["scan_out"] = "OUTPUT"

    # Fill the rows with a chain of used gates
    count = 0
    net = "data_in"
    level.port(net, "INPUT")
    for row in range(level.rows):
        for x in range(MARGIN, DIE[0] - MARGIN - PITCH, PITCH):
            master = USED_MASTERS[count % len(USED_MASTERS)]
            if not level.free(row, x, level.width(master)):
                continue
            name = f"u_core.g{count}"
            level.place(name, master, row, x)
            for pin in level.pins(master, "INPUT"):
                level.connect(net, name, pin)
            net = f"n{count}"
            level.connect(net, name, "Y")
            count += 1
    level.connect(net, "PIN", "data_out")
    level.ports["data_out"] = "OUTPUT"

    # Load the flops' D pins from the chain
    for index in range(SCAN_FLOPS):
        level.connect(f"n{count // (SCAN_FLOPS + 1) * (index + 1)}", f"u_core.f{index}", "D")
    return level


def remove_group(level, group):
    level.remove(f"u_eco{group}.")
    return level


def remove_partner(level, bit):
    level.remove(f"spare_revision_{bit}")
    return level


def move_bit(level, bit):
    value = REVISION >> bit & 1
    level.disconnect(f"u_revision.bit{bit}", "H" if value else "L")
    level.connect(f"revision_{bit}", f"spare_revision_{bit}", "L" if value else "H")


def untie(level, group, kind, pins):
    name = f"u_eco{group}.{kind}"
    for pin in pins:
        level.disconnect(name, pin)
    return name


def change(level, on_chain=True, extra=False):
    group = CHANGED_GROUP
    x, y = GROUP_CENTRES[group]
    near = level.nearest("INVx1", x, y, 4)

    # Flip revision bits 0 and 1 onto their partners
    move_bit(level, 0)
    move_bit(level, 1)

    # Build a small cone from group 1's inverter, nand2 and ao22
    inverter = untie(level, group, "inverter", ["A"])
    level.disconnect(inverter, "Y")
    level.connect(level.net_of(near[0], "Y"), inverter, "A")
    level.connect("eco_inverter", inverter, "Y")
    nand2 = untie(level, group, "nand2", ["A", "B"])
    level.connect("eco_inverter", nand2, "A")
    level.connect(level.net_of(near[1], "Y"), nand2, "B")
    level.connect("eco_nand2", nand2, "Y")
    ao22 = untie(level, group, "ao22", ["A1", "A2", "B1", "B2"])
    level.connect("eco_nand2", ao22, "A1")
    for pin, cell in zip(["A2", "B1", "B2"], near[1:]):
        level.connect(level.net_of(cell, "Y"), ao22, pin)
    level.connect("eco_ao22", ao22, "Y")

    # Register the cone in group 1's flop and feed a NAND2 of the core from it
    flop = untie(level, group, "flop", ["D", "SE"])
    level.connect("eco_ao22", flop, "D")
    level.connect("scan_en", flop, "SE")
    level.connect("eco_flop", flop, "QN")
    target = level.nearest("NAND2xp33", x, y, 1)[0]
    level.disconnect(target, "B")
    level.connect("eco_flop", target, "B")

    # Stitch the flop into the chain between the first two flops
    if on_chain:
        level.disconnect(flop, "SI")
        level.connect("scan_0", flop, "SI")
        level.disconnect("u_core.f1", "SI")
        level.connect("eco_flop", "u_core.f1", "SI")

    # Repower a net of the core with group 2's buffer
    if extra:
        x, y = GROUP_CENTRES[EXTRA_GROUP]
        buffer = untie(level, EXTRA_GROUP, "buffer", ["A"])
        source = level.nearest("INVx1", x, y, 1)[0]
        target = level.nearest("BUFx2", x, y, 1)[0]
        level.connect(level.net_of(source, "Y"), buffer, "A")
        level.connect("eco_buffer", buffer, "Y")
        level.disconnect(target, "A")
        level.connect("eco_buffer", target, "A")
    return level


def write(level, path, summary):
    with open(path, "w") as out:
        out.write("# Generated by tests/cases/spares/generate.py; do not edit\n")
        out.write(f"# {summary}\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_case ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
        columns = (DIE[0] - 2 * MARGIN) // SITE
        for row in range(level.rows):
            orient = "N" if row % 2 == 0 else "FS"
            out.write(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW_HEIGHT} {orient} "
                      f"DO {columns} BY 1 STEP {SITE} 0 ;\n")
        out.write(f"COMPONENTS {len(level.components)} ;\n")
        for name, master, x, y, orient in level.components:
            out.write(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(level.ports)} ;\n")
        for port, direction in level.ports.items():
            out.write(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(level.nets)} ;\n")
        for net, connections in level.nets.items():
            text = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
            out.write(f"    - {net} {text} ;\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"generate: wrote {path}, {len(level.components)} components, {len(level.nets)} nets")


def main():
    parser = argparse.ArgumentParser(description="write the spare check's good and bad levels")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")
    parser.add_argument("--out", default=HERE)
    options = parser.parse_args()

    macros = {}
    read_lef(options.lef, macros)
    groups = len(GROUP_CENTRES)
    cases = [
        ("good.def", build(macros),
         f"{groups} whole spare groups, revision ties 0x{REVISION:02x}, each beside a partner of the other value"),
        ("missing_group.def", remove_group(build(macros), REMOVED_GROUP),
         f"the good level without spare group {REMOVED_GROUP}"),
        ("shared_partner.def", remove_partner(build(macros), 3),
         "the good level without the partner of bit 3, so bits 2 and 3 reach one partner"),
        ("no_partner.def", remove_partner(build(macros), 0),
         "the good level without the partner of bit 0, which no other tie can stand for"),
        ("eco_good.def", change(build(macros)),
         f"the good level changed in metal: bits 0 and 1 on their partners, four spares of group "
         f"{CHANGED_GROUP} used and its flop on the chain"),
        ("eco_extra_used.def", change(build(macros), extra=True),
         f"the same change with the buffer of group {EXTRA_GROUP} used too, five spares where four are expected"),
        ("eco_flop_off_chain.def", change(build(macros), on_chain=False),
         "the same change with the used flop's SI left on its tie"),
    ]
    for name, level, summary in cases:
        write(level, os.path.join(options.out, name), summary)


if __name__ == "__main__":
    main()
