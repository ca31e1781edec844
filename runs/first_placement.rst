First placement
===============

Both levels were placed on their designed floorplans with scan flops swapped
and chains stitched by location, from the first synthesis. Timing is the
layout tool's at SS with 5% derates, 35 ps uncertainty, estimated wires and
an ideal clock.

Slice
-----

The slice placed at +8.1 ps on its first run. Utilization rose from the 56%
of the frozen outline to 64% with the scan flops and design repair
(3,094 um2 of cells in 4,870 um2 of core). Global routing's estimate
overflows 11 cells and puts no part of the die over capacity. The worst path
runs from the resolve's slot lookup into a slot's pixel array::

    Startpoint: u_resolve.lookup_slot[0]$_SDFF_PP0_
    Endpoint: u_cache.g_slot[0].low[67]$_DFF_P_
      1174.5   data arrival time
       8.1   slack (MET)

Top
---

The first top placement missed by 170 ps on paths from the slices' chain
ends to ``scan_out`` on the west edge, which the functional SDC held to a
500 ps output budget::

    Startpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[28] (output port clocked by core_clk)
     -170.1   slack (VIOLATED)

Scan ports carry nothing in the functional mode, so the functional SDC now
gives them the whole period (the shift mode keeps 4 ns budgets). The second
run placed at +77.8 ps. A rerun of the same stage on a newer slice abstract
then showed two more paths: ``scan_in[30]`` into ``u_slice7`` at -43.7 ps
(the same cause, on the input side) and the raw ``rst_n`` pin to
``result_valid`` at -35.0 ps. The second was a false path kept by synthesis,
which had merged the reset synchroniser's scan-mode bypass into an OA222, so
that the case analysis on ``scan_mode`` no longer cut it. The bypass is now
built from library cells that the case analysis cuts. The third run, from a
new synthesis, placed at +38.8 ps, its worst path from the reset
synchroniser to ``result_valid`` on the east edge.

==================== ======= ======= ========
run                  WNS ps  cells   overflow
==================== ======= ======= ========
placement 1          -170.1  20,488  2,514
placement 2          +77.8   20,488  1,892
placement 2, rerun   -43.7   20,488  299
placement 3          +38.8   20,399  1,502
==================== ======= ======= ========

The global-routing estimate of the third run puts 0.8% of the die over
capacity, at the spine edge of the north row by ``u_slice1``, where the top
reaches the slice pins on M3 and M5. That area is the first thing to read at
the top's global route.

Not judged at placement: hold, clock skew, the shift mode, and the slice's
paths through its abstract (the abstract was written from the placed slice
without a clock tree).
