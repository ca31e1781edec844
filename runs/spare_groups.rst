Spare groups
============

Release 1.1 adds spare groups to both levels after global placement (plan,
Spare cells). Seven builds of both levels, each from the spare stage on,
took the stage from its first form to the one released. Each build ran in
about five minutes with 8 threads. The figures are the layout tool's own
(global route overflow on the first pass, flow slack at SS), the spare
check ``scripts/spare_check.py`` on the final DEF, and ``check-clock-slew``
at SS. The last build was also timed by the sign-off command's slack and
clocks checks.

Builds
------

The first build placed each group on the rows and joined each spare flop to
the clock gate nearest to it. In the slice every group stayed whole. In the
top 16 of 52 clusters lacked a cell and 2,256 cells were farther than 30 um
from a whole group (worst 50.4 um):

.. code-block:: text

   spare_check: merlin_oit:   group of 11 at (232.5, 76.4) um lacks flop
   spare_check: merlin_oit:   group of 1 at (251.4, 73.3) um lacks inverter, buffer, nand2, nor2, aoi, oai, xor, ao22, tiehi, tielo
   spare_check: merlin_oit: MISS, 2256 of 65386 cells are farther than 30 um

The spare flops had moved up to 19 um, because placement pulls a cell
towards the other pins of its nets, and a spare flop's only such net is its
clock. The second build fixed the groups where they are planned, on sites
free of taps. The first two builds also showed that the top's clock tree
stage, which reads the level from its DEF, had lost every ``dont_touch``,
and the tree builder's tie repair gave 688 spare inputs tie cells of their
own (``RSZ-9912 ... added 688``). From the third build the stage marks the
spares again from the spare plan (``keep_spares`` in ``flow/load.tcl``).

The third build left 889 top cells in bank 1's east channel 46 um from a
whole group: the search for free sites measured each row segment from its
own nearest site, so the group planned for that channel went to the west
one. It now measures from the planned centre, and the top passed at
27.9 um.

The fourth build had lattice groups in the bands above and below the banks
as well as those at the channel mouths, and the top's first global route
was 172 tracks over. The fifth kept all other groups out of the bands but
placed one above and below every gap between neighbouring macros (the two
channels and the gap between the pairs of each bank, 12 groups), and gave
176. The figure moves by about 70 tracks between builds that differ only in
placement, as the release 1.0 builds did (149 and 160).

Build 5 showed the worst tree slew risen at SS to 56.7 ps in the
slice and 54.4 ps in the top. A spare flop joined to the nearest gate
stretched that gate's tree towards its group. The sixth build joined each
flop to the gated leaf with a register nearest to its group: the top fell
to 45.7 ps, but the slice stayed at 55.9 ps, at the output of the merge
unit's ICGx1, which drives its tree's root buffer from some way off. The
seventh build gave every gate of more than 128 registers an ICGx2 before the
tree is built (11 in the slice, 12 in the top).

========================================== ======== ======== ============ ============ ==========
build                                      reach    reach    tree slew SS tree slew SS first
                                           slice    top      slice        top          global
                                           (um)     (um)     (ps)         (ps)         route
========================================== ======== ======== ============ ============ ==========
release 1.0 (no spares)                    n/a      n/a      49.9         57.0         160
1, groups placed, flop at nearest gate     13.2     50.4     n/r          n/r          107
2, groups fixed                            12.5     n/r      n/r          n/r          n/r
3, spares kept at the tree                 n/r      46.1     n/r          n/r          103
4, strip search from the planned centre    n/r      27.9     n/r          n/r          172
5, bands hold only the gap groups          n/r      n/r      56.7         54.4         176
6, flop on the leaf of nearest register    n/r      n/r      55.9         45.7         105
7, ICGx2 on gates of over 128 registers    12.6     28.2     47.8         43.8         129
========================================== ======== ======== ============ ============ ==========

n/r means that the figure was not recorded for that build. The slice's
final DEF of build 3 was byte for byte that of build 2.

Sign-off timing of build 7
--------------------------

The sign-off command's slack, clocks and electrical checks passed on both
levels of build 7:

.. code-block:: text

   merlin_slice: setup/func/SS 0.0340 ns, hold/func/FF 0.0097 ns
   merlin_oit:   setup/func/SS 0.094761 ns (result_ready to u_collector.u_data_gate.u_icg/ENA)
   merlin_oit:   hold/func/FF 0.011538 ns
   merlin_oit:   port_skew/func/SS/core_clk 0.017441 ns (at most 0.0625)

Against release 1.0 the top's setup rose from +87.1 to +94.8 ps and its
port skew fell from 35 to 17.4 ps, but the slice's setup fell from +38.8 to
+34.0 ps, the slice's hold from +10.3 to +9.7 ps and the top's hold from
+11.7 to +11.5 ps. The slice's worst path runs in the resolve unit
(``picked`` to ``effective``), and its placement and tree changed with the
groups and the larger gates. No further build was tried for these few picoseconds.

Not checked here: the spare check and the slew of builds 1 to 6 were read
only where the table gives them, and builds 1 to 6 were not timed by the
sign-off command.
