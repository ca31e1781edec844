First synthesis
===============

Both levels were synthesized at SS (0.63 V, 100 C) with LVT and RVT cells
and a 1.25 ns clock, from the RTL of commit 1e99027 (slice units and top
units complete). The top synthesizes its own logic with the slices as black
boxes. Flops map to cells with scan twins and every register keeps its
polarity, which costs one inverter for most flops (the scan flops have only
an inverted output).

============================ ============ ============
figure                       merlin_slice merlin_oit
============================ ============ ============
cells                        17,555       20,488
estimate of the plan         23,000       17,000
size ceiling (1.5 x cells)   46,050       34,050
flip-flops                   3,599        6,665
flops behind the level's gates 94.1%      93.4%
clock gates                  26           127
LVT / RVT / SLVT             19 / 81 / 0% 0.4 / 99.6 / 0%
cell area                    2,719 um2    3,412 um2
worst slack (synthesis)      -78 ps       +54 ps
============================ ============ ============

Synthesis times with a late derate of 1.10 on cells and ideal wires. The
slice's worst paths are the merge products (``u_merge.scaled_far``) and the
resolve's two chained multiplies a cycle; the insert loop has about 400 ps in
hand there. The top's worst path runs from the resolve step counter through
the evicted-pixel map to a macro's gate enable.

The slice outline was frozen from this run: 2,719 um2 at 56% gives a core of
85.5 x 57.0 um and a die of 87.1 x 58.1 um (``flow/settings/merlin_slice.outline.tcl``).

Resolve rate
------------

The slice came out 24% under the estimate, so the two other settings of
``RESOLVE_LAYERS`` that change the slice were synthesized the same way:

================== ====== =========== ===============================
``RESOLVE_LAYERS`` cells  worst slack worst path
================== ====== =========== ===============================
1                  15,316 -86 ps      merge products
2                  17,555 -78 ps      merge products
4                  23,015 -780 ps     resolve, four chained multiplies
================== ====== =========== ===============================

A setting of 4 comes nearest the estimate of 23,000 cells but chains four
multiplies by the running alpha in one cycle and misses the clock by 780 ps,
and the bank schedule (one pixel a slice every four cycles) gives it no
shorter resolve. The setting stays at 2, which the placed slice meets.

Not run: SLVT cells (none were needed), the RESOLVE_LAYERS settings past
synthesis.
