Low-power build
===============

The attempts at the power target of release 1.4 (plan, Release 1.4: power
recovery, a drop-in build of the 800 MHz grade), each at a consumer that the
run record "Power split of release 1.2" named, and the build that came of
them. Every attempt was built from RTL in the checkout of commit 5b15848 by
``make lp-figures LP_ATTEMPT=N`` (4, the build, unless given), which builds
both levels and the hand-off package into folders of the attempt's own and
runs, on them, the power comparison with release 1.2's package, the power
split (``make power-split-lp``), the flat timing, the clock slew at SS, TT
and FF, and the drop-in checks. The power figures are read as release
1.2's are: TT, both levels' SPEF, release 1.2's testbench on the final
netlists, seed 1, with the same windows, fragment rate (3.498 a cycle),
cycles (3,226) and resolve (253 cycles) in every attempt.

Before the attempts, on the released placement and tree of the slice, the
flow's clock tree was tried at a 55 ps target (0.45 mW more over the eight
slices, because the tree builder then aims its leaves at 42.3 ps in place of
46.2 ps), with larger clusters (no change) and with the BUFx4 and BUFx12f
cells alone (1.43 mW more). The router's own power recovery of the
resizer (``repair_timing -recover_power``) was tried on the released slice
after global route and after routing: it resized 4,459 cells, lost 19 ps of
setup and took the whole change back each time. None of these went into an
attempt.

Attempts
--------

1. The top's repeaters against crosstalk (11,445 buffers in release 1.2):
   the top is placed anew with the router's crosstalk repair off
   (``CROSSTALK_CURES 0``); the slice is release 1.2's.
2. The clock network and repair buffers of both levels: registers drawn
   together at placement (``CLOCK_POWER_PLACEMENT``) in the slice, and
   placement and repair that price power (``POWER_AWARE_REPAIR``, at four
   times the router's default weight in the slice and the default in the
   top).
3. Clock edges that leave registers unchanged: the slice's RTL patch
   ``lowpower/data_gates.patch``, gates that follow the data on the fill
   beat register, the window's age order, the touched and stored maps and
   the fragment data registers, and a gate of its own for each stage of the
   merge unit.
4. The build: the slice of attempt 3, and in place of a new top, release
   1.2's routed top with 30,787 of its 34,279 setup and crosstalk repair
   buffers taken out off its port paths and clock trees, repaired without
   crosstalk repeaters and routed again where nets changed
   (``flow/recover.tcl``). Attempts 1 to 3 move the clock arrival at the
   port registers and the port arcs far beyond the drop-in bounds (below),
   because their top is placed anew.

Power
-----

Standard-cell power in mW, release 1.2's package against each attempt's
(``make check-power-lp``):

============ ======== ======== ======== ======== ========
window       release  1        2        3        4
             1.2
============ ======== ======== ======== ======== ========
full load    37.749   35.897   35.177   33.482   33.743
 slices      26.900   26.974   26.192   24.356   24.351
 top         10.849   8.923    8.985    9.126    9.392
change                -4.9%    -6.8%    -11.3%   -10.6%
idle         2.395    2.173    2.417    2.366    2.388
quarter load 11.775   11.107   11.115   10.672   10.756
idle, share           6.1%     6.9%     7.1%     7.1%
quarter,              30.9%    31.6%    31.9%    31.9%
share
============ ======== ======== ======== ======== ========

The target is at most 33.97 mW at full load, and idle and quarter load no
higher than release 1.2's. Attempts 3 and 4 meet it; attempt 2's idle is
0.022 mW over release 1.2's. The build (4) draws 0.26 mW more than attempt 3
because its top keeps release 1.2's port paths, registers, trees and the
cells on their nets, and pads hold on its extracted wires.

The split of the full load (``make power-split-lp``, mW over both levels):

================================= ======== ======== ======== ======== ========
group                             release  1        2        3        4
                                  1.2
================================= ======== ======== ======== ======== ========
clock network                     5.769    5.630    5.022    4.982    5.087
register clock pins               1.577    1.577    1.577    1.196    1.196
registers                         10.804   10.813   10.770   8.978    8.993
combinational logic               6.517    6.488    6.538    6.756    6.816
repair buffers                    5.398    4.231    4.262    4.272    4.105
hold buffers, functional          0.893    0.726    0.766    0.878    0.991
hold buffers, scan stitch         0.270    0.193    0.194    0.180    0.248
spares and ties                   0.038    0.036    0.034    0.030    0.032
signal wire                       6.483    6.202    6.015    6.210    6.275
================================= ======== ======== ======== ======== ========

In the build, the slices' registers draw 6.735 mW (release 1.2: 8.560),
their clock network 3.262 mW (3.944) and their register clock pins
0.876 mW (1.256); the gates' comparators add 0.26 mW of logic. The top's
repair buffers draw 1.047 mW (2.325) and its signal wire 2.594 mW (2.901).

Timing, slew and arrival
------------------------

Flat setup slack at SS and hold slack at FF in the functional mode, the
worst clock slew at SS on every tree pin of each level and on the top's
root gates, and the core clock's arrival at the port registers from the
package's hand-off constraints (release 1.2: 518.11 and 604.13 ps at SS,
282.61 and 327.14 ps at FF):

=============================== ========== ========== ========== ==========
figure                          1          2          3          4
=============================== ========== ========== ========== ==========
flat setup, SS                  +18.7 ps   +19.3 ps   +16.8 ps   +16.8 ps
flat hold, FF                   +8.8 ps    +7.6 ps    +11.0 ps   +11.6 ps
clock slew, slice / top at SS   47.8 /     47.3 /     53.3 /     53.3 /
                                46.0 ps    45.6 ps    45.1 ps    43.9 ps
root gates at SS                38.3 ps    38.4 ps    39.3 ps    38.0 ps
arrival at SS, early / late     547.19 /   507.93 /   507.89 /   519.71 /
                                638.43 ps  592.05 ps  594.09 ps  605.92 ps
arrival at FF, early / late     297.45 /   276.48 /   280.85 /   284.23 /
                                343.25 ps  318.38 ps  325.81 ps  327.29 ps
arrival check (5 ps)            FAIL       FAIL       FAIL       PASS
worst port arc change at SS     +548.4 ps  +759.6 ps  +302.9 ps  +74.7 ps
input capacitance growth        571.7%     458.7%     444.5%     10.5%
LEF pins, outlines, bump map    PASS       PASS       PASS       PASS
=============================== ========== ========== ========== ==========

The flow's timer reads these; the sign-off command's readings of the build
are below.

The build's port arcs
---------------------

The build's top keeps release 1.2's clock arrival within 2.6 ps, but the
drop-in check of its timing models still fails on 14,897 of 329,629 table
entries (``build/own_lp/check-dropin.log``):

- The scan ports: ``scan_en`` setup up to 56.4 ps worse at SS, ``scan_in``
  setup and hold up to 20.9 and 30.2 ps, ``scan_out`` clock to output up to
  33.2 ps (late) and 74.7 ps (early) at SS. Chains 0 to 31 run through the
  slices, so their arcs carry the slice's own scan paths, which the
  slice's new placement and tree move. The top's own chains 34 to 37 miss
  the bound as well (``scan_in[34]`` hold 16.5 ps worse at SS and 7.2 ps
  at FF, ``scan_out[35]`` to ``scan_out[37]`` early 12.6 to 14.9 ps at
  SS), which the log's first 20 failing entries, all on functional pins,
  did not show.
- Functional ports, by less: ``result_data`` clock to output up to
  13.1 ps worse at SS (6.6 ps at FF), ``frag_valid`` hold up to 10.8 ps at
  SS, ``result_last`` and ``result_data`` early arcs up to 8.4 ps and
  ``frag_pixel`` hold and ``frag_end_ready`` up to 5.3 ps. The cells and
  nets of these paths are kept; the router moved some of their wires and
  their neighbours', which changes their load (2.3 fF more on one net of
  ``result_data[1]``), and the tree's leaves over them gained up to 3.9 ps
  of arrival.
- ``ring_in_data[12]``'s input capacitance grows by 10.5% (bound 10%).

The abstract check passes: both LEFs' pins, both outlines and the bump map
equal release 1.2's.

Sign-off of the build
---------------------

In the checkout of commit 5b15848 (the build's files as commit 85fcbb8
holds them):

- ``signoff run signoff/merlin_slice_lp.toml`` passed 29 checks and failed
  ``record``, because ``runs/signoff.csv`` had no row for the level yet
  (15 minutes). ``--record`` with the checks that give its figures (bench,
  size, placement, routing, slack, exceptions, power, constrained, clocks)
  then wrote them. Its figures: setup +33.0 ps at SS, hold +10.7 ps at FF,
  18,343 synthesized cells, ``power_mw`` 2.975 (release 1.1's slice:
  3.293), static drop 0.181%, mutants 93.3% and 90% (control), coverage
  100% of lines and 99.3% of branches. Its ``rtl`` check, against
  ``rtl/`` (release 1.2's slice), passed with 309 of 11,133 compare points,
  on the resolve unit's colour arithmetic, resting on 20,000 random cycles
  rather than proof, as in release 1.1's slice (307 of 11,109); ``equiv``
  proved the final netlist equal to the build's synthesis.
- ``signoff run signoff/merlin_oit_lp.toml --record`` passed 30 checks,
  wrote the top's figures, and failed ``levels`` alone, since the slice's
  report above says FAIL (24 minutes). Its figures: setup +40.9 ps at SS,
  hold +12.1 ps at FF, 34,900 timed endpoints, die 98,569 um2,
  ``power_mw`` 72.541 with its macros (release 1.2's top: 76.481).

``make handoff-timing-lp`` then compared the package's port slacks with
these two runs: 180 of 182 port groups agree within 20 ps, and the top's
scan inputs' setup slack reads 21.3 ps lower from the package's
constraints than from the sign-off command, in the functional and shift
modes at SS (286.6 against 308.0 ps, and 5,046.6 against 5,068.0 ps). The
cause was not looked into.

Neither is the build's sign-off: that is the release run from an empty
checkout. In an empty checkout of commit 677123f, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every level of both grades and of the
build, release 1.2's change and the three packages in 42 minutes, and ran
the sign-off command on the seven configurations and the own checks, 180
minutes in all. It gave SIGNOFF PASS on ``merlin_slice_lp`` (30 checks, with
the figures above to the last digit), on ``merlin_slice``, ``merlin_oit``,
``merlin_slice_1ghz`` and ``merlin_oit_1ghz``, and FAIL on
``merlin_oit_eco`` only on its two 'tool:' goals, as in its last release
run, and then SIGNOFF PASS on ``merlin_oit_lp`` (32 checks). Its hand-off timing comparison of the build agreed on 180 of
182 port groups, as above; the build's own checks passed but
``check-dropin``, with the same figures as in this record; and its masks
matched ``views/lp/masks.sha256``.

Drop-in repair
--------------

The plan's drop-in bound was then set by port and side (plan, Release 1.4,
Drop-in, corrected after the first build), and the build was built again
in the checkout of commit 900eefe (``make lp-figures``). Its misses were read
path by path against release 1.2's package before anything was changed:

- The slice's scan ports. Release 1.2's slice carried incidental delay on
  its scan paths, an inverter pair and a buffer before ``scan_out[2]`` and
  a third hold buffer after ``scan_in[3]``, which the slice placed anew does
  not. Its scan enable tree is a chain of up to 12 BUFx2 stages of fanout 15
  to 47 with edges near 150 ps at SS, 1.3 ns long in both slices, and the new
  slice's is 54 ps (rise) and 82 ps (fall) slower at the slice's pin at SS.
- The top's chains 34 to 37. Their cells and routes are release 1.2's; their
  nets lost 0.8 to 1.1 fF each where neighbouring buffers were taken out,
  so the paths got quicker (``scan_in[34]`` hold slack 236.5 against
  224.2 ps at SS).
- The functional ports. The kept nets' routes are unchanged (the net after
  ``rebuffer2104`` on ``result_data[41]`` is drawn exactly as in release
  1.2), but their coupling moved with the wires around them: that net's
  coupling rose from 0.33 to 2.89 fF where a new route ran beside it, and
  the clock net ``clknet_7_3_0_clk`` over the result registers rose from
  0.59 to 2.5 fF, which delays its buffer by 6.4 ps at SS.

The scan ports were mended by a stage of their own after routing
(``flow/port_match.tcl``). It reads release 1.2's arcs from its final
netlists and parasitics, at one point of the tables (20 ps edges, 5 fF
load, ``constraints/merlin_*_lp.ports.sdc``), and repairs on the extracted
wires: the slice's scan enable tree is sized (3 cells) and its quick scan
paths get chains of buffers (10 in all), then the top's 40 chains get 14
buffers on their hold side. The setup side is left free. The tool's own
hold repair was tried first, and padded the scan outputs by about five
times what it aimed at, because it timed the new nets without wires. At
the slice's pins, against release 1.2's slice (ps, worst of both edges,
negative is better):

================================ ============ ============ ============ ============
arc                              before, SS   after, SS    before, FF   after, FF
================================ ============ ============ ============ ============
``scan_en`` setup                +151.6       -5.8         +74.0        -8.8
``scan_en`` hold                 -77.4        -24.9        -30.4        -15.1
``scan_in`` hold                 +20.0        -6.0         +11.4        -2.3
``scan_out`` early               +67.2        -6.9         +27.1        -6.9
================================ ============ ============ ============ ============

For the functional ports the recovery was tried with the mends at their
cause, alone and together (``flow/recover.tcl``, settings of
``flow/settings/backend_merlin_oit_lp.tcl``; worst functional arc of the
block's models against release 1.2's, at SS):

=========================================== ========== =========== =========== ============
recovery                                    buffers    full load,  worst       early
                                            taken out  idle (mW)   functional  arrival, SS
                                                                   arc (ps)    (ps)
=========================================== ========== =========== =========== ============
first build: cells kept, routes free        30,787     33.743,     +13.1       519.71
                                                       2.388
neighbours kept, 2 tracks, any length       6,445      not built   +3.7        not read
neighbours kept, 1 track, 2 um and more     26,056     not built   +9.8        not read
the same, with blockages beside port nets   26,056     not built   +11.6       not read
the same, and first nets                    26,056     not built   +6.5        not read
the same as the third, with blockages       26,056     34.073,     +13.0       not read
beside port and clock nets                             2.402
neighbours 1 track (clock nets 2) of 5 um   28,375     33.860,     +12.9       not read
and more, first nets, blockages, scan stage            2.396
first nets, blockages, scan stage           30,787     33.752,     +16.8       524.75
                                                       2.393                   (FAIL)
the build: cells kept, routes free, scan    30,787     33.750,     +13.9       520.15
stage                                                  2.390
=========================================== ========== =========== =========== ============

Keeping the wires beside the port nets brings their arcs closer, but it
keeps the buffers on those wires in: at 5 um and more it kept 2,412 buffers
and cost 0.11 mW at full load and 0.003 mW at idle, which took the idle
power over release 1.2's 2.395 mW, and the settings that came within a few
ps kept 4,700 to 24,300 buffers (they were not built to a package). The
router's first nets (``-first_nets``) and blockages on the free tracks
beside the port nets kept new wires off them, but with the neighbours left
out they moved the wires round the clock nets over the port registers, and
the early arrival went 6.6 ps late. Two more tries were stopped: the clock
nets set apart as special nets with blockages of their own shapes
(645,000 blockages, where the router's final rule check ran 10 minutes on
one core without ending), and the clock nets alone that way (123,000
blockages, where the route stayed at 48 violations for ten passes).
Matching the functional ports by the same stage as the scan ports failed
too: one buffer is 35 to 40 ps at SS, where the bound is 5 ps, so a hold
pad broke the same port's setup side, and sizing alone moved the clock to
output of ``frag_ready`` by 25 ps. The rows without a package were read
from the top's own views against release 1.2's with the first build's
scan ports. The build is therefore the first build's recovery with the
scan stage, and its functional arcs stay outside the bound (below).

The hand-off timing of the top's scan inputs (21.3 ps below sign-off in the
first build) comes from the two extractors. The worst group is
``scan_in[29]``, 20 buffers across the die into ``u_slice7``: the package
reads the path 1,278.4 ps long at SS and the sign-off command's own
extraction 1,256.7 ps, about 1 ps a stage. On the nets whose neighbours the
recovery took out the two differ most: the net after ``rebuffer1469``
reads 6.0 fF in the package and 4.8 fF in sign-off's (ground 3.52 against
2.26 fF), where release 1.2's package read 6.7 fF. Keeping those
neighbours would mend it, at the cost above, so the build does not. In the
build the top's scan input group agrees within 7.4 ps (269.5 against
262.1 ps at SS), because its worst port is now ``scan_in[31]``, whose path
the scan stage padded; ``scan_in[29]``'s own path still reads 13.9 ps apart
(287.5 against 273.6 ps). The hand-off timing comparison, now one of the
build's own checks, passes on 182 of 182 port groups, the widest 11.9 ps
(the slice's evict outputs at SS).

The build's drop-in check (``make check-dropin``), worst change against
release 1.2 of each rule, the first build against the build:

=================================== ========== ========== ========== ==========
rule                                first      build,     first      build,
                                    build, SS  SS         build, FF  FF
=================================== ========== ========== ========== ==========
functional arcs                     +13.09 ps  +13.93 ps  +6.56 ps   +4.72 ps
functional input capacitance        +10.5%     +10.6%     +10.3%     +10.4%
``scan_en`` and ``scan_mode``       +56.40 ps  +1.87 ps   +40.06 ps  +1.08 ps
scan hold side                      +74.71 ps  +0.73 ps   +29.96 ps  +0.31 ps
scan setup side, least slack        +286.6 ps  +262.1 ps  +753.0 ps  +734.2 ps
early arrival at port registers     +1.60 ps   +2.04 ps   +1.62 ps   +1.20 ps
=================================== ========== ========== ========== ==========

At TT the functional arcs move by up to 8.93 ps and the scan control arcs
by 1.40 ps. The functional misses are ``frag_valid`` hold (up to 13.93 ps at
SS), ``result_data`` clock to output (10.01 late and 10.05 ps early),
``frag_pixel``, ``frag_depth``, ``frag_color`` and ``frag_coverage`` hold
(5.7 to 7.5 ps), ``result_last`` early (6.83 ps) and ``ring_in_data[12]``'s
capacitance (+10.6%, 4.56 against 4.13 fF).

The build's figures, from ``make lp-figures``: full load 33.750 mW, idle
2.390 mW and quarter load 10.759 mW (release 1.2: 37.749, 2.395 and 11.775),
so the target of 33.97 mW holds with 0.22 mW to spare and idle with
0.005 mW. Flat setup at SS is +1.8 ps (first build +16.8), on a top path
from ``u_distributor.work_pending[2]`` into the enable of slice 4's root
gate, and flat hold at FF +11.6 ps. Clock slew at SS is 53.3 ps in the
slice, 44.0 ps in the top and 38.0 ps at the root gates. The split of the
full load by group is in ``build/power_split/lp`` (``make power-split-lp``).

The sign-off command's figures of the build (``--record`` of bench, size,
placement, routing, slack, exceptions, power, constrained and clocks, in the
checkout of commit 900eefe, written to ``runs/signoff.csv`` by commit
81500cb): the slice's setup +33.0 ps at SS and hold +10.7 ps at FF as
before, 3,506 um2 of cells; the top's setup +13.4 ps at SS (first build
+40.9 ps), hold +12.1 ps at FF, ``power_mw`` 72.547 with its macros.
The top's setup slack went to the same root gate enable path that sets the
flat figure; the recovery's repair stops at zero slack by its own timer, and
the new slice's views moved its repairs.

In an empty checkout of commit 81500cb, ``make signoff
SIGNOFF_FLAGS=--release`` ran in 170 minutes. It gave SIGNOFF PASS on both
released grades' four levels and FAIL on ``merlin_oit_eco`` on its two
'tool:' goals alone, as in its last release run. ``merlin_slice_lp`` passed
29 checks and ``merlin_oit_lp`` 30; both failed ``rebuilt``, because
``views/lp`` still held the first build's views (and the top ``levels``,
on the slice's report), and ``check-masks-lp`` failed for the same reason.
Its hand-off timing comparisons passed (182 of 182 groups in each package),
with the figures above; every own check of the build passed but
``check-dropin``, with the figures above. Commit f85799c renewed the views
and checksums from the build's package, which equals that run's byte for
byte; ``check-masks-lp`` and the sign-off command's ``rebuilt`` (run with
``--only rebuilt`` on both levels) then passed. The whole sign-off of the
two levels was not run again at the release bars.

Not checked
-----------

The attempts' idle and quarter-load windows, and the split, come from the
flow's timer on the packages; the sign-off command judged the build alone.
No attempt was built from a release run of an empty checkout.
