#!/usr/bin/env python3
"""Small GDS cases for the cut spacing check (scripts/cut_spacing.py).

Writes, into --out:
  good.gds               every pair at its bar or just over: V5 end to end
                         across the short edges and side by side at 33 nm, V4
                         corner to corner at 33.05 nm, V2 facing at 18 nm and
                         corner to corner at 23.05 nm (the kit's 0.25 nm grid),
                         and a block's cut 64 nm from the top's on the same
                         track
  block_short_edges.gds  a block, placed turned by 180 degrees, whose V5 cut
                         beside its edge lies 32 nm across the short edges
                         from a V5 of the level above on the next track
  v2_facing.gds          two V2 cuts facing each other 17 nm apart
  v4_corner.gds          two V4 cuts 30 nm apart corner to corner
  v6_overlap.gds         two V6 cuts that overlap in part
Each bad case breaks one rule once; the good case breaks none.
"""

import argparse
from pathlib import Path

import klayout.db as db

LAYERS = {"V2": (25, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}
DBU_UM = 0.00025  # the kit's GDS grid, 0.25 nm


def new_layout():
    layout = db.Layout()
    layout.dbu = DBU_UM
    return layout, layout.create_cell("case_top")


def cut(layout, cell, layer, x_nm, y_nm, w_nm, h_nm):
    """A cut with its lower left corner at x, y, in nm."""
    index = layout.layer(*LAYERS[layer])
    scale = 1000.0 * DBU_UM
    cell.shapes(index).insert(db.Box(round(x_nm / scale), round(y_nm / scale),
                                     round((x_nm + w_nm) / scale), round((y_nm + h_nm) / scale)))


def block(layout, top, via_y_nm, place_y_nm):
    """A block 2 um square with a V5 cut (24 by 32 nm) near its bottom edge,
    placed turned by 180 degrees, so that the cut lies near the top edge."""
    cell = layout.create_cell("case_block")
    cut(layout, cell, "V5", 1000 - 12, via_y_nm, 24, 32)
    scale = 1000.0 * DBU_UM
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R180, round(2000 / scale),
                                                             round((place_y_nm + 2000) / scale))))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True)
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)

    layout, top = new_layout()
    cut(layout, top, "V5", 0, 0, 24, 32)
    cut(layout, top, "V5", 0, 65, 24, 32)        # 33 nm across the short edges
    cut(layout, top, "V5", 500, 0, 24, 32)
    cut(layout, top, "V5", 557, 0, 24, 32)       # 33 nm side by side
    cut(layout, top, "V4", 1000, 0, 24, 32)
    cut(layout, top, "V4", 1000 + 24 + 19.8, 32 + 26.4, 24, 32)  # 33 nm corner to corner
    cut(layout, top, "V2", 2000, 0, 18, 18)
    cut(layout, top, "V2", 2036, 0, 18, 18)      # 18 nm facing
    cut(layout, top, "V2", 2500, 0, 18, 18)
    cut(layout, top, "V2", 2518 + 13.8, 18 + 18.4, 18, 18)  # 23 nm corner to corner
    # The block's V5, turned, spans y 5904 to 5936 nm; the top's on the same
    # track, 64 nm below it
    block(layout, top, 64, 4000)
    cut(layout, top, "V5", 988, 5904 - 64 - 32, 24, 32)
    layout.write(str(out / "good.gds"))

    layout, top = new_layout()
    block(layout, top, 64, 4000)
    # The top's cut on the next M6 track ends 32 nm below the block's
    cut(layout, top, "V5", 988, 5904 - 32 - 32, 24, 32)
    layout.write(str(out / "block_short_edges.gds"))

    layout, top = new_layout()
    cut(layout, top, "V2", 0, 0, 18, 18)
    cut(layout, top, "V2", 35, 0, 18, 18)
    layout.write(str(out / "v2_facing.gds"))

    layout, top = new_layout()
    cut(layout, top, "V4", 0, 0, 24, 32)
    cut(layout, top, "V4", 24 + 18, 32 + 24, 24, 32)
    layout.write(str(out / "v4_corner.gds"))

    layout, top = new_layout()
    cut(layout, top, "V6", 0, 0, 32, 32)
    cut(layout, top, "V6", 16, 16, 32, 32)
    layout.write(str(out / "v6_overlap.gds"))
    print(f"cut cases: written to {out}")


if __name__ == "__main__":
    main()
