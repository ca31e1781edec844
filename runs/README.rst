Merlin-OIT runs
===============

Each row is a run of the flow that decided something. WNS and TNS are setup
slack at SS (0.63 V, 100 C) with 5% derates and 35 ps uncertainty, from the
layout tool's own timer on estimated wires and an ideal clock until the
clock tree is built. Hold is not judged before the tree. Overflow is the
number of global-routing cells over capacity in the placement estimate. DRC
counts come from the router's checker once a layout is routed. Area is the
standard-cell area (macros and slices excluded at the top).

========================= ============ ========== ====== ======= ===== ========== ===== ========== ======================
run                       level        stage      WNS ps TNS ps  hold  overflow   DRC   area um2   record
========================= ============ ========== ====== ======= ===== ========== ===== ========== ======================
synthesis 1               merlin_slice synthesis  -78    n/r     n/a   n/a        n/a   2,719      first_synthesis.rst
synthesis 1               merlin_oit   synthesis  +54    0       n/a   n/a        n/a   3,412      first_synthesis.rst
RESOLVE_LAYERS = 1        merlin_slice synthesis  -86    n/r     n/a   n/a        n/a   n/r        first_synthesis.rst
RESOLVE_LAYERS = 4        merlin_slice synthesis  -780   n/r     n/a   n/a        n/a   n/r        first_synthesis.rst
placement 1               merlin_slice placement  +8.1   0       n/a   11         n/a   3,116      first_placement.rst
placement 1               merlin_oit   placement  -170.1 n/r     n/a   2,514      n/a   n/r        first_placement.rst
placement 2               merlin_oit   placement  +77.8  0       n/a   1,892      n/a   n/r        first_placement.rst
placement 2, rerun        merlin_oit   placement  -43.7  -78.7   n/a   299        n/a   6,429      first_placement.rst
placement 3               merlin_oit   placement  +38.8  0       n/a   1,502      n/a   6,336      first_placement.rst
sign-off 1                merlin_slice final      +36.9  0       +10.5 0          0     3,390      slice_signoff.rst
routing 1                 merlin_oit   route      -308   -1,247  +11.9 0          32    n/r        top_signoff.rst
sign-off 1                merlin_oit   final      +99.6  0       +11.1 0          0     7,657      top_signoff.rst
make signoff, empty tree  both         final      +36.9  0       +10.5 0          0     n/r        top_signoff.rst
ECO trial, 1,200 ps       merlin_slice eco        +3.5   0       +1.8  n/a        0     3,421      eco_trial.rst
channels by beat half     merlin_oit   final      +54.4  0       +11.2 100        0     7,288      top_congestion.rst
pairing in release build  merlin_oit   slack      +37.6  0       +7.8  n/r        n/r   n/r        top_congestion.rst
bump array centred        merlin_oit   ir         n/r    n/r     n/r   n/a        n/r   n/r        bump_array.rst
release 1.0               merlin_slice final      +38.8  0       +10.3 n/r        0     3,388      release_1_0.rst
release 1.0               merlin_oit   final      +87.1  0       +11.7 n/r        0     7,394      release_1_0.rst
spare groups, build 7     merlin_slice final      +18.7  0       +11.0 n/r        n/r   n/r        spare_groups.rst
spare groups, build 7     merlin_oit   final      +96.4  0       +11.7 n/r        n/r   n/r        spare_groups.rst
release 1.1               merlin_slice final      +34.0  0       +9.7  n/r        0     3,385      release_1_1.rst
release 1.1               merlin_oit   final      +94.8  0       +11.5 n/r        0     7,551      release_1_1.rst
release 1.2 ECO, tap      merlin_oit   eco        +94.7  0       +11.5 n/r        0     7,551      eco_1_2.rst
release 1.2 ECO, buffers  merlin_oit   eco        +93.9  0       +11.5 n/r        0     7,551      eco_1_2.rst
800 MHz slack histogram   both         slack      +18.7  0       n/r   n/r        n/r   n/r        grade_budget.rst
1 GHz synthesis, LVT RVT  merlin_slice synthesis  -64.6  n/r     n/a   n/a        n/a   2,903      grade_1ghz.rst
1 GHz synthesis, SLVT     merlin_slice synthesis  -63.3  n/r     n/a   n/a        n/a   2,774      grade_1ghz.rst
1 GHz synthesis           merlin_oit   synthesis  -21.0  n/r     n/a   n/a        n/a   n/r        grade_1ghz.rst
1 GHz placement 1         merlin_slice placement  +42.6  0       n/a   n/r        n/a   n/r        grade_1ghz.rst
1 GHz 800 MHz floorplan   merlin_oit   grt        -4.7   n/r     +12.0 n/r        n/a   n/r        grade_floorplan.rst
1 GHz sign-off 1          merlin_slice final      +27.8  0       +10.8 n/r        0     3,449      grade_1ghz.rst
1 GHz pairs under columns merlin_oit   final      +56.6  0       +10.9 n/r        0     7,476      grade_floorplan.rst
1 GHz sign-off            merlin_slice final      +29.4  0       +9.7  n/r        0     3,459      grade_1ghz.rst
release 1.2 power split   both         power      n/a    n/a     n/a   n/a        n/a   n/r        power_split_1_2.rst
low power, attempt 1      both         final      +18.7  0       +8.8  n/r        0     n/r        lowpower_build.rst
low power, attempt 2      both         final      +19.3  0       +7.6  n/r        0     n/r        lowpower_build.rst
low power, attempt 3      both         final      +16.8  0       +11.0 n/r        0     n/r        lowpower_build.rst
low power, attempt 4      both         final      +16.8  0       +11.6 n/r        0     n/r        lowpower_build.rst
low power sign-off        merlin_slice final      +33.0  0       +10.7 n/r        0     3,504      lowpower_build.rst
low power sign-off        merlin_oit   final      +40.9  0       +12.1 n/r        0     5,884      lowpower_build.rst
low power drop-in repair  both         final      +1.8   0       +11.6 n/r        0     n/r        lowpower_build.rst
low power 2nd sign-off    merlin_slice final      +33.0  0       +10.7 n/r        0     3,506      lowpower_build.rst
low power 2nd sign-off    merlin_oit   final      +13.4  0       +12.1 n/r        0     5,885      lowpower_build.rst
tile flag, register tap   merlin_oit   eco        -76.5  n/r     n/r   n/r        0     7,551      merged_by_tile.rst
tile flag, 1st sign-off   merlin_oit   final      +92.8  0       +11.5 n/r        n/r   7,551      merged_by_tile.rst
tile flag, 60 um chain    merlin_oit   final      -2.5   n/r     n/r   n/r        n/r   7,551      merged_by_tile.rst
tile flag, AND last       merlin_oit   final      -0.27  -0.27   +11.5 n/r        0     7,551      merged_by_tile.rst
tile flag, 1 GHz top      merlin_oit   final      +34.1  0       +10.7 n/r        0     7,318      merged_by_tile.rst
tile flag, low-power top  merlin_oit   final      +40.5  0       +12.1 n/r        0     5,886      merged_by_tile.rst
tile_done registered      merlin_oit   final      +92.6  0       +11.5 n/r        0     7,551      registered_tile_done.rst
1 GHz top, 0.45, repeat.  merlin_oit   grt        +20.7  n/r     +12.0 n/r        n/a   n/r        registered_tile_done.rst
1 GHz top, 0.30, none     merlin_oit   grt        +33.9  0       +12.0 n/r        n/a   n/r        registered_tile_done.rst
tile_done reg., 1 GHz top merlin_oit   final      +51.0  0       +10.8 n/r        0     5,418      registered_tile_done.rst
tile_done reg., low power merlin_oit   final      +35.9  0       +12.1 n/r        0     5,887      registered_tile_done.rst
functional port trim      merlin_oit   final      +35.9  0       +12.1 n/r        0     5,887      functional_port_trim.rst
cut clearance, low power  merlin_oit   final      +35.9  0       +12.1 n/r        0     5,887      cut_clearance.rst
========================= ============ ========== ====== ======= ===== ========== ===== ========== ======================

Overflow counts the global-routing cells over capacity in the placement
stage's estimate, summed over the layers; n/a means the figure does not exist
at that stage and n/r that the run did not record it.

The low-power attempts' slack is the flat timing of both levels by the
flow's timer (setup at SS, hold at FF, functional mode); their sign-off rows
are the sign-off command's readings of each level.

Synthesis slack is the synthesis tool's own report (ideal wires, a 1.10 late
derate on cells); n/a means the figure does not exist at that stage.
