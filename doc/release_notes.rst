Merlin-OIT release notes
========================

The merged flag set by tile (releases 1.2, 1.3 and 1.4)
-------------------------------------------------------

``STATUS`` bit 2 ``merged`` is now set when ``TILES`` counts a tile that
merged, so the read-and-clear that a driver sends after a tile's last result
beat describes that tile. Before, the flag was set as ``MERGES`` counted,
and the next tile's fragments, which the block takes before the last beats
of the tile before have left, set it early: their merges were read with the
earlier tile and then cleared. The 800 MHz grade (release 1.2), the 1 GHz
grade (release 1.3) and the low-power build (release 1.4) all carry the
mend. ``ID`` still reads 0x4D4F0012.

Changes:

* ``eco/merged_by_tile.patch``, applied after the release 1.2 patch, makes
  the change in the RTL, the reference models and the testbench. The
  registers take the tile's end from ``tile_done_q``, the layer store's
  ``tile_done`` registered beside the layer store, so that the wire to them
  has a whole cycle. The testbench's run ``merged_tiles`` fails on the
  earlier rule and passes on the new one, and the tile order checks of
  ``tb/run_bench.sh`` hold the margins that the registered signal needs.
* The 800 MHz top's metal change (release 1.2) adds three spare flops, for
  the merges of the tile that takes fragments, for those of the resolved
  tile and for ``tile_done_q``, with their gates and nine spare buffers. It
  uses 33 spares, routes 93 nets again, and still changes the masks M1 to
  M6 and V1 to V5 alone. Scan chains 33 and 36 hold 940 and 938 flops and
  do not invert.
* The 1 GHz grade's top is synthesized, placed and routed anew from the
  mended RTL, at a placement density of 0.30 and without the router's
  repeaters against crosstalk. Its slice is unchanged.
* The low-power build's top is recovered from the new 800 MHz top, and its
  functional ports' arcs are then trimmed to the new 800 MHz top's by
  threshold flavour swaps (Release 1.4). Its slice is unchanged.
* The committed views, port budgets, power tables and mask checksums of
  the three tops are renewed. Those of the slices and of the release 1.1
  top are unchanged.

State, from the release run of commit 5554287 from an empty checkout (run
record "Registered tile_done"), and for the low-power build from the
release run of commit 5c5f50e (run record "Cut clearance at the slice
pins"):

* 800 MHz (``merlin_oit_eco``): **not signed off at the release bars.**
  Every check passes but ``goals``, on the two 'tool:' rows of cells added
  and removed that the sign-off command misreads (README, Release 1.2).
  Setup at SS +92.6 ps, hold at FF +11.5 ps; the tile flop's path has
  281.6 ps in the flow's timer. The slice gives SIGNOFF PASS.
* 1 GHz (``merlin_oit_1ghz``, ``merlin_slice_1ghz``): SIGNOFF PASS at the
  release bars on both levels (top setup +51.0 ps at SS, hold +10.8 ps at
  FF). The top's global route is 12 tracks over after repair.
* Low-power build (``merlin_slice_lp``, ``merlin_oit_lp``): SIGNOFF PASS at
  the release bars on both levels. Standard-cell power at full load
  33.760 mW, 10.6% below the new 800 MHz top's 37.758 mW, and idle
  2.397 mW against 2.403 mW. It is not a drop-in: 56 table entries of one
  functional port (``frag_pixel[0]``'s hold at SS) are more than 5 ps
  worse than the 800 MHz top's, the worst by 5.18 ps, and
  ``ring_in_data[12]``'s input capacitance is 10.59% higher.
* The three hand-off timing comparisons agree within 20 ps on 182 of 182
  port groups, and each build's masks match their recorded checksums.
* Every cut of V2 to V9 in the final GDS of every level of the three
  builds meets its spacing, read over the whole die (``make check-cuts``,
  release run of commit 5c5f50e).

Release 1.4, the low-power build (not a drop-in)
------------------------------------------------

Merlin-OIT 1.4 is a build of release 1.2 at 800 MHz that draws 10.6% less
standard-cell power, for a chip closed on release 1.2's views (levels
``merlin_slice_lp`` and ``merlin_oit_lp``). It keeps release 1.2's
outlines, pins, bump map, clock arrival and scan timing, and its
functional port arcs within 5 ps but for one hold arc. That arc and one
input's capacitance, 10.59% higher, are outside the drop-in bounds, so it
is not a drop-in: a chip must time the two ports that the integration
notes list (Taking the low-power build) again. In the
release run of commit 5c5f50e from an empty checkout both levels give
SIGNOFF PASS at the release bars, and the build's own checks pass but the
drop-in check, on those two ports. The figures come from that run (run
record "Cut clearance at the slice pins").

Changes
~~~~~~~

* The slice's RTL patch ``lowpower/data_gates.patch`` gives the fill beat
  register, the window's age order, the touched and stored maps and the
  fragment data registers clock gates that open only when a register's
  value changes, and each stage of the merge unit a gate on its own load
  enable. Every register keeps release 1.2's next state; release 1.2's
  testbench passes on it (``make lp-bench``).
* The slice is placed with its registers drawn together, and its placement
  and repair price power.
* A stage after routing holds the slice's scan ports to release 1.2's
  slice: three cells of its scan enable tree are sized up, and its quick
  scan paths get chains of buffers (10 in all).
* The top is release 1.2's routed top with 30,787 of its setup and crosstalk
  repair buffers taken out off the port paths and clock trees, repaired
  without repeaters against crosstalk and routed again where nets changed;
  the hold side of its 40 scan chains is then held to release 1.2's
  (13 buffers).
* A last stage trims the top's functional ports to release 1.2's arcs: 38
  buffers and inverters on the paths of 35 ports are swapped between LVT
  and RVT, which share footprint and pins, so no cell moves and no wire
  changes.
* A stage after it keeps the top's V4 and V5 cuts clear of the slices' own
  cuts beside their pins, which the slice's abstract does not show, and an
  own check measures every cut over the whole die. The layout built from
  commit 8cf27dd breaks the kit's V5 spacing (33 nm) at the
  ``evict_data[139]`` pin of slices 0 and 7, where a top V5 lies 32 nm
  from the slice's own; earlier layouts of the build were not measured.
  Take the layout of commit 5c5f50e or later, whose GDS, DEF, timing
  models and slow-corner budgets differ from that one by the five nets
  that the stage routed again.
* Ports, registers, outlines, pins, bump map and supplies are release 1.2's.

Figures
~~~~~~~

=================================== ============================== ====================
figure                              release 1.4                    target
=================================== ============================== ====================
standard-cell power, full load      33.760 mW (release 1.2:        at most 33.982 mW
                                    37.758 mW, -10.6%)
idle, quarter load                  2.397 and 10.769 mW, 7.1% and  no higher than
                                    31.9% of full load             2.403 and 11.783 mW
flat setup at SS, hold at FF        +16.8 ps, +11.6 ps             0
clock slew at SS                    53.3 ps slice, 47.8 ps top,    55 ps, root gates
                                    38.0 ps root gates             50 ps
clock arrival at the port registers within 1.7 ps of release 1.2   5 ps
``scan_en``, ``scan_mode`` arcs     within 1.7 ps of release 1.2   5 ps
scan hold side, 40 chains           within 0.6 ps of release 1.2   5 ps
scan setup side                     262.4 ps of slack or more      positive
functional port arcs                56 entries up to 5.18 ps worse 5 ps (not met)
                                    at SS (``frag_pixel[0]``
                                    hold); every other entry
                                    within 5 ps
functional input capacitance        +10.59% (``ring_in_data[12]``) 10% (not met)
hand-off timing against sign-off    182 of 182 port groups within  20 ps
                                    20 ps, widest 11.9 ps
cut spacing, V2 to V9, whole die    every pair at its bar or wider the kit's rules
=================================== ============================== ====================

Release 1.3
-----------

Merlin-OIT 1.3 adds a second speed grade of the block, which runs
``core_clk`` at 1.00 ns. It is release 1.2's design, with the same ports,
registers, pin edges and order, bump pitch and supplies, built anew from
settings, constraints and outlines of its own (levels ``merlin_slice_1ghz``
and ``merlin_oit_1ghz``). The 800 MHz grade stays as released and rebuilds
to its recorded checksums. A chip takes one grade or the other. The figures
below come from the release run of commit 7edac5f, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty checkout (run records "1 GHz grade"
and "1 GHz grade top floorplan"). In it both levels of the grade gave
SIGNOFF PASS, the 800 MHz slice and release 1.1 top gave SIGNOFF PASS as
before, and the release 1.2 top failed only on its two 'tool:' goals, as in
its last release run.

Changes
~~~~~~~

* Fragment budgets of 448 ps and result budgets of 500 ps outside the block,
  the same shares of the period as at 800 MHz. The ring ports keep 4 ns.
* The slice is synthesized at 1.00 ns with LVT, RVT and SLVT. Its outline,
  frozen from that netlist, is 87.858 x 58.590 um, and its M5 straps are
  2.7 um apart.
* The top places each pair of SRAM macros under a column of the slices that
  its bank serves, with 20 um channels and 28 um of rows above and below the
  macros. The block is 381.618 x 269.460 um (800 MHz: 378.702 x 260.280 um),
  with 48 VDD and 35 VSS bumps on the same 50 um array.
* The top's M5 and M7 straps are 5.4 um apart and its M8 and M9 straps
  2.0 um wide.
* Each active SRAM counts 5 mW in the drop analysis, the same energy per
  access at the faster clock.
* The package is in ``build/handoff_1ghz``, its text views in
  ``views/1ghz`` and its mask checksums in ``views/1ghz/masks.sha256``.
* ``ID`` reads 0x4D4F0012 in both grades, so software cannot tell them apart
  by the register.

Figures
~~~~~~~

=================================== ============================== ====================
figure                              1 GHz grade                    limit
=================================== ============================== ====================
setup slack at SS                   +29.4 ps slice, +56.6 ps       0
                                    block, +24.7 ps flat
hold slack at FF                    +9.7 ps slice, +10.9 ps        0
                                    block, +10.3 ps flat
clock transition at SS              56.3 ps slice and flat,        60 ps
                                    44.0 ps block
skew at the port registers at SS    18.3 ps functional             50 ps
static IR drop at full load         slice 0.102% VDD, 0.113% VSS;  0.25% slice, 2.15%
                                    block 1.065% VDD, 1.810% VSS   block
SLVT share                          10.4% slice, 7.3% block        35%
idle and quarter-load power         6.4% and 31.3% of full load    15% and 40%
full-load power                     47.7 mW of cells, 95.9 mW      none
                                    with the SRAMs at 5 mW each
flops behind clock gates            94.1% slice, 93.4% block       90%
tile resolve                        253 cycles                     256
hand-off port slacks within 20 ps   182 of 182 groups              all
=================================== ============================== ====================

The block's worst setup path runs from ``result_ready`` to the enable of the
collector's data gate, the path that the plan expected to miss at 1.00 ns
on the 800 MHz structure. SLVT and sizing in the grade's top closed it, so
the skid register that the plan held in reserve is not in the RTL.

Known limitations
~~~~~~~~~~~~~~~~~

* The grade's top overflows the global route after repair by 12 tracks,
  in single gcell edges, against a goal of none (The merged flag set by
  tile). Detailed routing closes with no violation.
* The slice's clock tree reaches 56.3 ps at SS, 3.7 ps inside the 60 ps
  limit (800 MHz: 47.8 ps).
* The limitations of release 1.2 hold for both grades: the SRAM's
  typical-only view, and the mutant survivors of the shared RTL.

Release 1.2
-----------

Merlin-OIT 1.2 adds one status flag to release 1.1 and changes only metal
and via layers of the block's top. The slices, the base layers, the ports,
pins and outline are those of release 1.1. The figures below come from the
release run of commit 470831e, ``make signoff SIGNOFF_FLAGS=--release``
from an empty checkout (run record "Release 1.2 ECO"). In it the slice and
the release 1.1 top gave SIGNOFF PASS, and the release 1.2 top
(``merlin_oit_eco``) passed 31 checks and failed only the goals on two
frozen figures that the sign-off command misreads, so it is not signed off
at the release bars. Every own check passed, the hand-off timing comparison
among them.

Changes
~~~~~~~

* ``STATUS`` bit 2 ``merged`` is added (interface specification,
  Registers). As first released it was set as ``MERGES`` counted; it is now
  set by tile (above).
* ``ID`` reads 0x4D4F0012.
* Scan chain 33 holds 938 flops and no longer inverts.
* The masks to remake are the top's M1 to M6 and V1 to V5. The slice's masks
  and the top's base layers, M7 to M9 and V6 to V9 are release 1.1's.
* ``views/masks.sha256`` records the release 1.2 top's DEF and GDS beside
  release 1.1's, which stay.

As first released (commit 470831e), the change is made by script on the
rebuilt release 1.1 database, which must match its recorded checksums
first: one spare flop, nine spare gates
and four spare buffers are connected and 48 nets are routed again, while
every other wire is held. No cell is added, removed, moved or resized. The
buffers take the core reset from a net beside the first of them, which
gains only that buffer's input, so the reset paths of release 1.1 keep
their timing within 2.1 ps.

Figures
~~~~~~~

Figures of the release 1.2 block as first released (release run of commit
470831e), which equal release 1.1's unless the last column says otherwise.
The state of the block with the flag set by tile is in the section above.

=================================== ============================== ====================
figure                              measured                       release 1.1
=================================== ============================== ====================
setup slack at SS                   +93.9 ps block, +18.7 ps flat  +94.8 ps, +18.7 ps
hold slack at FF                    +11.5 ps block, +11.0 ps flat
clock transition at SS              43.8 ps block
skew at the port registers at SS    20.6 ps shift, 20.5 ps         19.9 ps, 17.4 ps
                                    functional
static IR drop at full load         1.596% VDD, 1.724% VSS
idle and quarter-load power         6.3% and 31.2% of full load
flops behind clock gates            93.4%
tile resolve                        253 cycles
hand-off port slacks within 20 ps   182 of 182 groups
cells rerouted, added, removed,     48 nets; none of the others    none
moved or resized
=================================== ============================== ====================

The block's worst setup path is the same as in release 1.1. Its input delay
counts from the clock arrival at the port registers, which is 0.8 ps later,
and the skew at the port registers grew, because the flag's flop joined the
clock leaf of the merge sum registers, on which a port register of the
distributor now takes its clock 4.5 ps later. The new paths keep at least
304 ps of setup slack at SS and 33.3 ps of hold slack at FF.

Known limitations
~~~~~~~~~~~~~~~~~

* The sign-off command reads 2 cells added and 2 removed where the change
  adds and removes none, counting the revision ties that swapped which one
  drives a bit. The two goals stand open with a 'tool:' reason, so the
  release 1.2 top is not signed off at the release bars. The four ties were
  also listed under the ``frozen`` table's ``except``. The goals still read
  2, and the list failed an item of ``frozen`` because it matched no
  change, so it was taken out again (run record "Release 1.2 ECO").
* The limitations of release 1.1 below still hold.

Release 1.1
-----------

Merlin-OIT 1.1 changes the base layers of release 1.0 once, so that the
releases after it can be made in metal only. The block ``merlin_oit``
(378.702 x 260.280 um) and its eight hardened slices ``merlin_slice``
(87.102 x 58.050 um) keep their outlines, pins and ports. Both levels give
SIGNOFF PASS at the release bars of the sign-off command, with nothing on a
pending list, and the project's own checks pass on the final netlists. The
figures below come from the release run of commit b6e7a7d, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty checkout (run record
"Release 1.1").

Changes
~~~~~~~

* Spare groups at both levels, placed after global placement: 20 in each
  slice and 42 in the top, each of two inverters, a buffer, NAND2, NOR2,
  AOI21, OAI21, XOR2, AO22, a scan flop and a tie cell of each value
  (plan, Spare cells). Every standard cell lies within 15 um of a whole
  group in a slice and 30 um in the top. The spare flops are sinks of gated
  clock leaves, with D, SE and SI tied.
* The ID register reads 0x4D4F0011: its low byte is now a revision field,
  each bit driven by a kept tie cell beside a tie cell of the other value
  (interface specification, Registers).
* The package holds one SDC for each level, mode and corner
  (``LEVEL.MODE.slow.sdc`` and ``LEVEL.MODE.fast.sdc``) in place of one for
  each mode. Every port budget is resolved to a number at its corner, and
  nothing is sourced. ``make handoff`` times each with the package's own
  views and compares the slack of each port group with sign-off's.
* The package holds each level's final DEF, and ``views/masks.sha256``
  records the SHA-256 of each level's final DEF and GDS, against which
  ``make check-masks`` checks a rebuild. The GDS is written without time
  stamps, so a rebuild gives the same bytes.
* The top's clock trees are built to 45 ps, and clock gates of more than 128
  registers are ICGx2.
* The top's drop analysis takes each slice at the busiest slice's power in
  the block's full-load window (3.413 mW).

A metal-only change uses the spare cells as the plan describes, flips a
revision bit by moving its net to the partner tie cell, and must start from
a rebuild that matches the recorded checksums. A change that needs a new
slice port cannot be made in metal.

Figures
~~~~~~~

=================================== ============================== ====================
figure                              measured                       limit
=================================== ============================== ====================
setup slack at SS                   +34.0 ps slice, +94.8 ps       0
                                    block, +18.7 ps flat
hold slack at FF                    +9.7 ps slice, +11.5 ps        0
                                    block, +11.0 ps flat
scan shift at 10 ns, flat setup     +405.1 ps                      0
clock transition, every tree pin    47.8 ps slice and flat,        60 ps
at SS                               43.8 ps block
static IR drop at full load         slice 0.153% VDD, 0.159% VSS;  0.4% slice, 2.0%
                                    block 1.596% VDD, 1.724% VSS   block
both levels at 1.25 times full load 2.186% VDD, 2.354% VSS         3% a rail
power at full load (TT)             44.3 mW, of which 37.7 mW      none
                                    standard cells; 76.5 mW with
                                    4 mW added to each SRAM
idle and quarter-load power         6.3% and 31.2% of full load    15% and 40%
flops behind clock gates            94.1% slice, 93.4% block       90%
spare groups, farthest cell         12.6 um slice, 28.2 um block   15 um and 30 um
spare cells                         240 in a slice (1.09%), 512    about 1%
                                    in the block's top (0.80%)
tile resolve                        253 cycles                     256 cycles
die area                            5,056.3 um2 slice,             5,050 to 5,060 and
                                    98,568.6 um2 block             98,600 um2
scan                                40 chains, longest 937 flops,  none
                                    spare flops off the chains
=================================== ============================== ====================

Against release 1.0 the slice's setup and hold slack, the flat setup slack,
the block's hold slack, the drop of both levels, and the idle and
quarter-load shares are worse. The README gives each figure and its cause.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAM macro ``fakeram_256x128`` has a timing view at the typical corner
  only and no layout. Every timing, power and drop figure that involves it is
  an estimate, and DRC and LVS take it as a black box.
* No routing track over the block is left to the chip, as the
  specification's layer plan has it: route the chip's buses round the block.
* The block's global route exceeds the capacity that the router plans with
  where the slices' buses cross the banks (129 tracks on the first pass).
  Detailed routing closes with no violation.
* The hand-off constraints' port slacks at SS are up to 14.7 ps below
  sign-off's, since their clock arrivals come from the package's SPEF.
* Six mutants of the sign-off command's draws survive, within its bars
  (design review, rows M1 to M9).
* ASAP7 has one set of extraction rules, so each level's single SPEF serves
  every corner.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
