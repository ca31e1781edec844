# Outline of a small slice, 56% of its core and 3:2
set SLICE_SYNTH_CELL_AREA 70.794
set DIE_AREA {0.000 0.000 15.390 10.260}
set CORE_AREA {0.810 0.540 14.580 9.720}
