#!/usr/bin/env python3
"""Small layouts for the self-test of eco/layers.py"""

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).parent
ACTIVE = (1, 0)
M1, M2, M3 = (19, 0), (20, 0), (30, 0)
V1 = (21, 0)


def layout(wire_x, cell_x):
    """A top with one cell, a router via cell and a wire on M2 and M3"""
    top_layout = db.Layout()
    top_layout.dbu = 0.001
    cell = top_layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(top_layout.layer(*ACTIVE)).insert(db.Box(0, 0, 216, 270))
    cell.shapes(top_layout.layer(*M1)).insert(db.Box(90, 40, 126, 230))
    via = top_layout.create_cell("VIA12")
    via.shapes(top_layout.layer(*M1)).insert(db.Box(-18, -18, 18, 18))
    via.shapes(top_layout.layer(*V1)).insert(db.Box(-9, -9, 9, 9))
    via.shapes(top_layout.layer(*M2)).insert(db.Box(-18, -18, 18, 18))
    top = top_layout.create_cell("merlin_oit")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(cell_x + 108, 135)))
    top.shapes(top_layout.layer(*M2)).insert(db.Box(cell_x + 90, 117, wire_x, 153))
    top.shapes(top_layout.layer(*M3)).insert(db.Box(2000, 0, 2036, 2000))
    return top_layout


def main():
    layout(1000, 0).write(str(HERE / "before.gds"))
    layout(1500, 0).write(str(HERE / "metal.gds"))
    layout(1500, 270).write(str(HERE / "moved.gds"))
    print("layers cases: before.gds, metal.gds (an M2 wire longer), moved.gds (the cell moved too)")


if __name__ == "__main__":
    main()
