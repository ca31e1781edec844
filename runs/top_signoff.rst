Block sign-off
==============

Both levels were rebuilt from the scripts of commit be09149 and the
sign-off command was run whole on each, with ``--record``: the slice first
(``SIGNOFF PASS``, run record "Slice sign-off"), then the block::

    SIGNOFF PASS merlin_oit: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

.. image:: merlin_oit_routed.png
   :width: 480

Cause and fix on the way
------------------------

The first routed top failed two checks. Its setup slack at SS was -316 ps
on paths from the raw ``rst_n`` pin to ``result_valid`` and ``frag_ready``,
through the reset synchroniser's test-mode bypass that synthesis had merged
into an OA222 (the case analysis on ``scan_mode`` does not cut such a gate).
The bypass is now built from library cells that it cuts (commit 71bb3fc).
LVS then found six shorts between top nets and slice wires::

    fail shorts: 6 shorts: _08588_ to _08599_ to _08627_ to _08629_,
    _07004_ to _07060_ to the inside of u_slice1, ...

The routed slice's abstract obstructed M1 to M5 only, so the top routed M6
over the slices at will, on tracks the slice uses (``_07004_`` ran on M6
0.464 um inside ``u_slice1``, where the slice has its own M6 wires). The
abstract now blocks M6 but for the tracks that the slice's floorplan keeps
free (commit be09149); the top routes with no router violation and LVS
passes. Before that, pins on M6 at the west edge had left 32 router
violations against the top's M6 straps (52 in a second run); the pins moved
to M4 alone (commit 0bc01d9). The first routed top stood at -308 ps and
-1,247 ps of TNS after detailed routing, all on the reset paths above.

Figures
-------

================================ ======================= =============
figure                           result                  limit
================================ ======================= =============
setup slack, SS (top registers)  +99.6 ps                0
hold slack, FF                   +11.1 ps                0
clock latency, skew (SS)         537 ps, 40.8 ps
skew at port registers           19.7 ps                 30 ps
clock slew at registers (TT)     30.7 ps                 60 ps
static IR drop, full load        1.886% (13.2 mV)        2.0%
power at full load               74.9 mW, 64.8 mW of it  none
                                 in macros and slices
router violations, DRC markers   0, 0 beyond the stock   0
cells (top's own), placed cells  20,399, 65,411
lines, branches covered          100%, 98.2%             90%, 90%
mutants caught                   93%, control 95%        85%, 70%
tile resolve (bench)             253 cycles              256
================================ ======================= =============

The drop is fed at the 40 VDD and 35 VSS bumps of the 50 um array, as
points on M9, with ideal supplies there. The macros' power includes the
specification's 4 mW for each SRAM. The deck ran on 206 of the die's 1,026
windows of 10 um. The SRAMs have no layout and are black boxes to DRC and
LVS, and their timing rests on a typical-only view derated by 10%, so every
figure that involves them is an estimate.

Own checks
----------

Run on the final netlists and parasitics of both levels (``make
own-checks``):

============================= ============================================ =========
check                         result                                       limit
============================= ============================================ =========
flat timing, func SS / FF     setup +24.5 ps, hold +10.8 ps                0
flat timing, shift SS / FF    setup +429.9 ps, hold +10.8 ps               0
scan shift                    40 chains shift clean, longest 937 flops     1,000
four-state reset check        no control output unknown after reset        0
SLVT share                    0.0% slice, 0.0% top                         35%
flops behind own gates        94.1% slice, 93.4% top                       90%
idle power                    2.278 mW, 6.1% of full load (37.143 mW)      15%
quarter-load power            11.536 mW, 31.1% of full load                40%
============================= ============================================ =========

Power shares are of standard-cell power (macros left out) at the typical
corner, with the activity of the three testbench runs on the final
netlists. The flat run's setup margin (+24.5 ps) is smaller than the top's
own because it includes the slices' paths through their ports.

What was not run
----------------

The run above restarted the top at its clock tree after the abstract fix,
with the slice's routed database kept. ``make signoff`` was then run from an
empty checkout of commit 144ec5e: it rebuilt both levels to GDS, gave
``SIGNOFF PASS merlin_slice: 27 passed`` and ``SIGNOFF PASS merlin_oit: 30
passed`` (the record check now compares with ``runs/signoff.csv``), and all
own checks passed with the same figures, in 42 minutes. Two mutant survivors at the top
change only when a slice's clock gate closes or a read map that no output
uses, as the bench's comments explain.
