ECO trial
=========

The ECO stage (the timing ECO guide) was run on both signed-off levels with
``make eco-slice`` and ``make eco-top``. Neither had a miss on its extracted
parasitics, so no plan held an edit, and the finished ``final/LEVEL.def``,
``LEVEL.spef`` and ``LEVEL.v`` of each level were identical, byte for byte,
to those of the sign-off build::

    eco: setup    SS                +24.5        +24.5       0         0     0    0
    eco: hold     FF                +10.8        +10.8       0         0     0    0
    eco: cells: 0 changed, 0 added, 0 of 0 movable moved, 0 removed
    eco: check passed, every change was planned and no miss is new or worse

The top read +91.2 ps of setup and +11.5 ps of hold in the same table.

Tightened slice
---------------

To give the stage misses to repair, the signed-off slice was timed with a
copy of its functional constraints, kept in the build folder only, that
differs in four lines: a period of 1,200 ps, a hold uncertainty of 20 ps,
``set_max_capacitance 40`` and ``set_max_transition 200`` on the design. The
stage ran with::

    make eco-slice SLICE_BUILD=build/eco_trial/merlin_slice \
      SLICE_SDC=build/eco_trial/merlin_slice.func.sdc -o build/eco_trial/merlin_slice/07_final.odb

It took 37 seconds on eight threads, the finishing and GDS included. The
rounds kept three plans:

=================== ================================== =======================
step                edits                              judged
=================== ================================== =======================
limits, round 1     a BUFx8 beside a flop that drives  36 to 32 limit misses
                    a slow net of three loads          over both corners
setup, round 1      15 cells from RVT to LVT           33 to 0 below the aim
hold, round 1       132 BUFx2 at scan inputs           132 to 0 below the aim
round 2             no edit                            nothing left to try
=================== ================================== =======================

The 132 hold buffers cover 8 misses and 124 endpoints within the 2 ps
guard. After the route and extraction, the check compared the level with the
one that was read:

===================== ============= ==============
figure                before        after
===================== ============= ==============
setup, SS             -25.5 ps,     +3.5 ps
                      25 misses,
                      TNS -129.7 ps
hold, FF              -1.2 ps,      +1.8 ps
                      8 misses,
                      TNS -5.5 ps
hold, shift_FF        +10.8 ps      +13.8 ps
slew misses, SS       4             0
load misses, SS / FF  14 / 18       14 / 18
cell area             3,411 um2     3,421 um2
router violations     0             0
===================== ============= ==============

::

    eco: cells: 15 changed, 133 added, 0 of 0 movable moved, 0 removed
    eco: nets: 133 with new pins, 133 new, 133 of 133 planned routed again, 4 others
    eco: nets rerouted outside the plan, which the router moves to make way: 4
    eco: check passed, every change was planned and no miss is new or worse

Every net that changed its pins was one that a plan named, and four other
nets were rerouted by the router to make way. The level then finished with
no row gap, no route check violation and no antenna violation.

The load misses were not repaired. They sit on the select nets of the insert
loop, whose loads are all gates, and the planner moves only register inputs
with known setup room behind a buffer. Earlier versions of the planner that
moved the farthest loads of those nets whatever their slack made up to 260
setup misses, and the judgement took them back.

The repaired slice was then timed with the committed constraints by running
the stage once more without ``SLICE_SDC``. It found nothing to repair and
read +53.5 ps of setup at SS and +13.8 ps of hold at FF, against +24.5 ps and
+10.8 ps for the signed-off slice.

Not run: the sign-off command on the trial, whose configuration reads the
committed constraints and the sign-off build's files. All figures here come
from the layout tool's own timer on its extraction.
