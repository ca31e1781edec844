#!/usr/bin/env python3
# Spare check case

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
REVISION = 0x11
REMOVED_GROUP = 3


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

    def place(self, name, master, row, x):
        width = sites(self.macros[master + SUFFIX].size[0])
        self.taken[row].append((x - SITE, x + width + SITE))
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append((name, master + SUFFIX, x, MARGIN + row * ROW_HEIGHT, orient))

    def free(self, row, x, width):
        return all(x + width <= start or x >= end for start, end in self.taken[row])

    def pins(self, master, direction):
        macro = self.macros[master + SUFFIX]
        return [pin for pin in macro.signal_pins() if macro.pins[pin] == direction]

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append((owner, pin))


def build(macros):
    level = Level(macros)

    # Place and tie each spare group
    for group, (centre_x, centre_y) in enumerate(GROUP_CENTRES):
        first_row = level.row_of(centre_y) - 1
        for line, cells in enumerate(GROUP_LINES):
            widths = [sites(macros[master + SUFFIX].size[0]) for _, master in cells]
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

    # Place the revision ties beside group 0
    revision_row = level.row_of(GROUP_CENTRES[0][1]) + 3
    x = GROUP_CENTRES[0][0] - 4 * SITE * 3
    for bit in range(8):
        value = REVISION >> bit & 1
        master, pin = ("TIEHIx1", "H") if value else ("TIELOx1", "L")
        name = f"u_revision.bit{bit}"
        level.place(name, master, revision_row, x)
        x += 3 * SITE
        level.connect(f"revision_{bit}", name, pin)
        level.connect(f"revision_{bit}", "PIN", f"revision_{bit}")
        level.ports[f"revision_{bit}"] = "OUTPUT"

    # Place the clock gate of the spare flops
    gate_x = DIE[0] // 2 // SITE * SITE
    level.place("u_clock_gate", "ICGx1", level.row_of(DIE[1] // 2), gate_x)
    for pin, net in (("CLK", "clk"), ("ENA", "enable"), ("SE", "scan_en")):
        level.connect(net, "u_clock_gate", pin)
        level.connect(net, "PIN", net)
        level.ports[net] = "INPUT"
    level.connect("gated_clk", "u_clock_gate", "GCLK")

    # Fill the rows with a chain of used gates
    count = 0
    net = "data_in"
    level.connect(net, "PIN", net)
    level.ports[net] = "INPUT"
    for row in range(level.rows):
        for x in range(MARGIN, DIE[0] - MARGIN - PITCH, PITCH):
            master = USED_MASTERS[count % len(USED_MASTERS)]
            width = sites(macros[master + SUFFIX].size[0])
            if not level.free(row, x, width):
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
    return level


def remove_group(level, group):
    prefix = f"u_eco{group}."
    level.components = [component for component in level.components if not component[0].startswith(prefix)]
    for net in list(level.nets):
        level.nets[net] = [(owner, pin) for owner, pin in level.nets[net] if not owner.startswith(prefix)]
        if not level.nets[net]:
            del level.nets[net]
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
    write(build(macros), os.path.join(options.out, "good.def"),
          f"{groups} whole spare groups, revision ties 0x{REVISION:02x} beside group 0")
    write(remove_group(build(macros), REMOVED_GROUP), os.path.join(options.out, "missing_group.def"),
          f"the good level without spare group {REMOVED_GROUP}")


if __name__ == "__main__":
    main()
