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
  slice's new placement and tree move; the top's chains 32 to 39 stay
  within the bound.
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

Not checked
-----------

The attempts' idle and quarter-load windows, and the split, come from the
flow's timer on the packages; the sign-off command judged the build alone.
No attempt was built from a release run of an empty checkout.
