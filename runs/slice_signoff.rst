Slice sign-off
==============

The slice was rebuilt from a clean build folder with the scripts of commit
0bc01d9 (``make finish-slice views-slice``: synthesis, floorplan, scan,
placement, clock tree, routing, finishing, GDS and views, about two minutes
on eight threads) and the sign-off command was run on it whole, with
``--record``. It gave::

    SIGNOFF PASS merlin_slice: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. image:: merlin_slice_routed.png
   :width: 480

================================ ======================= =============
figure                           result                  limit
================================ ======================= =============
setup slack, func SS             +36.9 ps                0
hold slack, func FF              +10.5 ps                0
setup slack, shift SS            +5,631 ps               0
clock latency, skew (SS)         259 ps, 24.4 ps
skew at port registers           10.6 ps                 30 ps
clock slew at registers (TT)     31.5 ps                 60 ps
static IR drop                   0.148% (1.03 mV)        0.4%
power, workload of u_slice0      3.28 mW
router violations, DRC markers   0, 0 beyond the stock   0
placed cells, cell area          22,142, 3,390 um2
utilization                      70.0% of the core
lines, branches covered          100%, 96.8%             90%, 90%
mutants caught                   90%, control 90%        85%, 70%
================================ ======================= =============

The 36.9 ps of setup slack at SS sits on the resolve's composite step. The
drop is fed over the slice's 33 M6 pin shapes of each supply with ideal
supplies there, so the top's share of the budget (2.0%) comes on top. The
deck ran on 36 of the die's 54 windows of 10 um, and 19,354 markers lie in
the 11 rules that stock blocks break too. Power is that of the slice tested
where it stands (``u_slice0``) over the workload's full-load window.

Surviving mutants in this draw: five (three of 30, two of 20 in control),
all within the bars. Not judged here: flat timing across the hierarchy (an
own check at the top), the scan shift through the final netlist's chains
(an own check), and the slice's power at the top's activity.
