# Merlin-OIT slice back-end settings

# Corners
set CORNERS {SS FF}
set BLOCK_VIEWS {}

# Clock tree
set CTS_BUF_LIST {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set CTS_ROOT_BUF BUFx12f_ASAP7_75t_R
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 25
set CTS_CLOCK_LAYER M5
set CTS_MAX_SKEW 30

# Clock gates of more than 128 registers drive a root buffer of their own
# tree, often from some way off, and an ICGx1 reached 56 ps there
set CTS_LARGE_GATE_SINKS 128
set CTS_LARGE_GATE_CELL ICGx2_ASAP7_75t_R

# The constraints hold every clock tree pin to 60 ps at every corner. The
# tree is built to that at the slow corner, where edges are slowest.
set CLOCK_MAX_SLEW 60

# Timing repair, with the shift mode timed for hold at the fast corner
set SHIFT_LIBRARIES {*_FF_*}
set SETUP_MARGIN 0
set HOLD_MARGIN 12

# Global route
set GRT_LAYER_ADJUSTMENTS {M2 0.35 M3 0.25 M4 0.25 M5 0.20 M6 0.20}

# Detailed route. M1 is left to pin access, since router wires on M1 over
# the cells' pins widen M1 at the cells' own V0 cuts (rule V0.M1.AUX.3).
set DRT_BOTTOM_LAYER M2
set DRT_TOP_LAYER M6

# Fill, after routing, so no decap cells. Each threshold voltage needs its
# own filler to keep its implant whole.
set FILL_CELLS {}
foreach vt {R L SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Views
set VIEW_CORNERS {SS slow FF fast TT typical}
set VIEW_OBSTRUCTION_LAYERS {M1 M2 M3 M4 M5 M6}
