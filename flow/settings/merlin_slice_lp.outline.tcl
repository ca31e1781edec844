# The outline of the 800 MHz grade's slice, which flow/floorplan.py generated from
# its first synthesis, copied unchanged: the low-power build keeps it for a chip
# closed on release 1.2.
set SLICE_SYNTH_CELLS 17555
set SLICE_SYNTH_CELL_AREA 2719.360
set SLICE_UTILIZATION 0.5584
set SLICE_ASPECT 1.5005
set CORE_ROWS 211
set CORE_SITES 1583
set DIE_AREA {0.000 0.000 87.102 58.050}
set CORE_AREA {0.810 0.540 86.292 57.510}
set SLICE_M5_OFFSET 0.015
