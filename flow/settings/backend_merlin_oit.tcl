# Merlin-OIT block top back-end settings

# Corners, with the slice's routed timing views
set CORNERS {SS FF}
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/merlin_slice/views"}]
set BLOCK_VIEWS [list SS $slice_views/merlin_slice_slow.lib FF $slice_views/merlin_slice_fast.lib]
set BLOCK_ABSTRACT $slice_views/merlin_slice.lef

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

# The constraints hold every clock tree pin to 60 ps. The top's trees are
# built to 45 ps, because the wide leaves behind the bank and distributor
# gates reached 57 ps when built to 60, and the slice keeps 10 ps of
# margin.
set CLOCK_MAX_SLEW 45

# The layer store macros stay on the clock net through the build. This tree
# builder balances their gated branches against the registers. Taken off
# for the build and put back on their gates after it, they were clocked
# 200 ps after the registers that drive them.

# Timing repair, with the shift mode timed for hold at the fast corner
set SHIFT_LIBRARIES {*_FF_* fakeram_256x128 merlin_slice_fast}
set SETUP_MARGIN 0
set HOLD_MARGIN 12

# Global route
set GRT_LAYER_ADJUSTMENTS {M2 0.35 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.15}

# Detailed route. M1 is left to pin access, since router wires on M1 over
# the cells' pins widen M1 at the cells' own V0 cuts (rule V0.M1.AUX.3).
set DRT_BOTTOM_LAYER M2
set DRT_TOP_LAYER M7

# Fill, after routing, so no decap cells. Each threshold voltage needs its
# own filler to keep its implant whole.
set FILL_CELLS {}
foreach vt {R L SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Drop analysis, fed at the bumps. The platform gives M8 and M9 no
# resistance, which stops the analysis, so they get the extraction rules'
# values.
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3
set BUMP_SIZE 16.0
set SUPPLY_VOLTS {VDD 0.63 VSS 0.0}

# Views
set VIEW_CORNERS {SS slow FF fast TT typical}
set VIEW_OBSTRUCTION_LAYERS {M1 M2 M3 M4 M5 M6 M7 M8 M9}
