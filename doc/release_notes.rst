Merlin-OIT 1.0 release notes
============================

Merlin-OIT 1.0 is the first release of the order-independent transparency
blend unit as a hard block for the GPU top: the block ``merlin_oit``
(378.702 x 260.280 um) with its eight hardened slices ``merlin_slice``
(87.102 x 58.050 um) and the layer store of eight SRAM macros, in ASAP7 at
800 MHz. Both levels give SIGNOFF PASS at the release bars of the sign-off
command, with nothing on a pending list, and the project's own checks pass on
the final netlists. The figures below come from the release run of commit
f0d12cb, ``make signoff SIGNOFF_FLAGS=--release`` from an empty
checkout (run record "Release 1.0").

Contents of the hand-off
------------------------

``make handoff`` builds both levels and collects the package in
``build/handoff/``. The integration notes describe each file and how to use
it.

=============================== ===================================================
file                            contents
=============================== ===================================================
``LEVEL.gds``                   layout; the block's GDS holds the slice's, the
                                SRAMs are empty outlines
``LEVEL.lef``                   abstract with pins and routing obstructions
``LEVEL_slow.lib``              timing view at SS (0.63 V, 100 C)
``LEVEL_typical.lib``           timing view at TT
``LEVEL_fast.lib``              timing view at FF
``LEVEL.v``                     final netlist, without fill and taps
``LEVEL.spef``                  extracted parasitics
``LEVEL.func.sdc``              constraints of the functional mode
``LEVEL.shift.sdc``             constraints of the scan shift mode
``merlin_oit.bumps.csv``        every VDD and VSS bump with net, position, layer
                                and pad size, and a picture (``.png``)
``merlin_oit.pins.rst``         the pin map of each edge
``merlin_oit.power.csv``        full-load, idle and quarter-load power of each
                                level, with run, seed and window (also ``.rst``)
``power/RUN.*``                 activity, power report and testbench log of each
                                power window
``MANIFEST.csv``                size, SHA-256 and commit of every file
=============================== ===================================================

``LEVEL`` is ``merlin_slice`` or ``merlin_oit``. The text views (LEF,
Liberty, SDC, bump map, pin map and power summary) are also committed in
``views/``, and the sign-off command compares them with the views of each
build.

Figures
-------

=================================== ============================== ====================
figure                              measured                       limit
=================================== ============================== ====================
setup slack at SS                   +38.8 ps slice, +87.1 ps       0
                                    block, +27.8 ps flat
hold slack at FF                    +10.3 ps slice, +11.7 ps       0
                                    block, +10.5 ps flat
scan shift at 10 ns, flat setup     +348.7 ps                      0
clock transition, every tree pin    49.9 ps slice, 57.0 ps block   60 ps
at SS                               and flat
static IR drop at full load         slice 0.123% VDD, 0.144% VSS;  0.4% slice, 2.0%
                                    block 1.377% VDD, 1.460% VSS   block
both levels at 1.25 times full load 1.876% VDD, 2.006% VSS         3% a rail
power at full load (TT)             43.9 mW, of which 37.3 mW      none
                                    standard cells; 75.9 mW with
                                    4 mW added to each SRAM
idle and quarter-load power         6.0% and 31.0% of full load    15% and 40%
flops behind clock gates            94.1% slice, 93.4% block       90%
tile resolve                        253 cycles                     256 cycles
die area                            5,056.3 um2 slice,             5,050 to 5,060 and
                                    98,568.6 um2 block             98,600 um2
scan                                40 chains, longest 937 flops   none
=================================== ============================== ====================

The power figures are those of the hand-off package, from the testbench's
``workload``, ``idle`` and ``quarter`` runs (seed 1) on the final netlists
with extracted parasitics at TT. The drop analysis counts the SRAMs at 4 mW
each, as the specification estimates.

Known limitations
-----------------

* The SRAM macro ``fakeram_256x128`` has a timing view at the typical corner
  only and no layout. Every timing, power and drop figure that involves it is
  an estimate (a 10% derate on its delays, 4 mW added to each SRAM for the
  drop), and DRC and LVS take it as a black box. The chip's GDS must supply
  its layout.
* No routing track over the block is kept free for the chip's buses. The
  block routes on M2 to M7 and on the M6 tracks that the slices leave free,
  and M8 and M9 carry the supply, so the abstract obstructs M1 to M9.
* The block's global route still exceeds the capacity that the router plans
  with at the north-west corner of each bank's east channel (160
  tracks on the first pass). Detailed routing closes with no violation, but
  an ECO or a derivative that adds wires there may not.
* The SDC sources the sign-off command's procedures for the mean clock
  arrival at the port registers. The chip's timer needs those procedures, or
  the budgets written against the clock.
* The drop analysis takes each slice at the power of its own full-load run,
  about 3.7% below the busiest slice's power in the block's window, and
  feeds each bump at one point. The sum of both levels' drops at 1.25 times
  full load stays below 3% with that margin.
* Six mutants of the sign-off command's draws survive, within its bars. Four
  change nothing that any input can reach, one leaves a local clock gate
  open, and one (the root gates held open) is caught only by the root gate
  checks of the local testbench, which the sign-off bench may not run
  (design review, rows M1 to M9).
* ASAP7 has one set of extraction rules, so each level's single SPEF serves
  every corner, and the clock slew check reads the same parasitics at SS, TT
  and FF.

Rebuilding every view
---------------------

You need the tools that ``tools/README.rst`` lists, the ASAP7 platform of
OpenROAD-flow-scripts and the sign-off command ``signoff``. From a checkout:

======================================== =================================================
command                                  what it builds
======================================== =================================================
``make handoff``                         both levels from RTL to GDS, their views, the
                                         power runs and the package, read back at the end
``make views``                           the package, then its text views copied into
                                         ``views/``
``make signoff SIGNOFF_FLAGS=--release`` the package, the sign-off command at the release
                                         bars on both levels, then the own checks
``make ci``                              the checks of continuous integration
======================================== =================================================

Each view is rebuilt from committed files only. The layout runs at a fixed
thread count give the same layout on every run on one machine.
