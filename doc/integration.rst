Merlin-OIT integration notes
============================

Merlin-OIT is delivered as one hard block, ``merlin_oit``, that the GPU top
places sixteen times, once for each render-backend cluster. The block is
378.702 x 260.280 um and holds eight hardened slices (``merlin_slice``, 87.102
x 58.050 um) in two rows and a spine with the layer store of eight
``fakeram_256x128`` SRAMs. Fragments enter on the west edge, which faces the
rasterizer, and results leave on the east edge, which faces the ROP cache.
This page gives what you need to place, route, time, power and test the block.
Port behaviour is in the interface specification and the design in the plan.

Figures marked as measured come from the release run of commit 470831e
(run record "Release 1.2 ECO"), unless a section names another run. The pin
map, the bump map and the power tables are generated from the final layouts
of that build.

Deliverables
------------

``make handoff`` builds what is missing and collects the package in
``build/handoff/``. It reads every view back, times each level under its
hand-off constraints and compares the port slacks with the last sign-off run
(see Timing budgets). ``make check-handoff`` repeats the reading. The text views that you need before you
have a build are committed in ``views/``, and ``make views`` renews them from
the package. Each committed view has a first line (a text chunk in the
picture) that marks it as generated. The sign-off command compares them with
the package just built.

=============================== ============ =================================================
file                            committed    contents
=============================== ============ =================================================
``LEVEL.gds``                   no           layout; the block's GDS holds the slice's
``LEVEL.def``                   no           final placed and routed design
``LEVEL.lef``                   yes          abstract with pins and routing obstructions
``LEVEL_slow.lib``              yes          timing view at SS (0.63 V, 100 C)
``LEVEL_typical.lib``           yes          timing view at TT
``LEVEL_fast.lib``              yes          timing view at FF
``LEVEL.v``                     no           final netlist
``LEVEL.spef``                  no           extracted parasitics
``LEVEL.func.slow.sdc``         yes          constraints of the functional mode at SS
``LEVEL.func.fast.sdc``         yes          constraints of the functional mode at FF
``LEVEL.shift.slow.sdc``        yes          constraints of the scan shift mode at SS
``LEVEL.shift.fast.sdc``        yes          constraints of the scan shift mode at FF
``merlin_oit.bumps.csv``        yes          supply bumps: net, position, layer, pad size
``merlin_oit.bumps.png``        yes          the bumps over the block outline
``merlin_oit.pins.rst``         yes          the pin map below
``merlin_oit.power.csv``        yes          the power figures below, by run and level
``merlin_oit.power.rst``        yes          the same as tables
``merlin_oit.slice_power.toml`` in signoff/  the busiest slice's power at full load, which
                                             the block's drop analysis takes for each slice
``power/RUN.saif``              no           activity of each power window
``power/RUN.power.rpt``         no           power report of each window by cell group
``power/RUN.bench.log``         no           testbench log of each power run
``MANIFEST.csv``                no           size, SHA-256 and commit of every file
``masks.sha256``                views/ only  SHA-256 of each level's final GDS and DEF at
                                             the release (see Mask checksums)
=============================== ============ =================================================

``LEVEL`` is ``merlin_slice`` or ``merlin_oit``. You need the slice's views
only to read the block's netlist, SPEF, DEF or GDS hierarchically. ASAP7 has one
set of extraction rules, so each level has one SPEF, which serves every
corner. The commit in the manifest is that of the checkout when make
collected the file.

Pin map
-------

Every signal pin is on M4 at the west or east edge, within the height of the
spine. The supply nets have no signal pins and are fed through the bumps.

.. include:: ../views/merlin_oit.pins.rst

Clocks and resets
-----------------

============== ============== ==================== ====================
port           clock          functional mode      scan shift mode
============== ============== ==================== ====================
``clk``        ``core_clk``   1.25 ns (800 MHz)    10 ns (100 MHz)
``ring_clk``   ``ring_clk``   10 ns (100 MHz)      10 ns (100 MHz)
============== ============== ==================== ====================

The two clocks are asynchronous in both modes, and the block needs no phase
relation between them. Setup uncertainty is 35 ps and hold uncertainty 8 ps.
The block builds its own trees from each clock port. The measured mean clock
arrival at the block's registers, counted from the port, is this:

============ ========= ========= =========
clock        SS        TT        FF
============ ========= ========= =========
``core_clk`` 560 ps    397 ps    305 ps
``ring_clk`` 162 ps    113 ps    85 ps
============ ========= ========= =========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous, and each is synchronised inside the block in its
own domain. Each must stay low for at least 16 ``ring_clk`` cycles (160 ns),
with both clocks running. Either may come alone, at any time, or together with
the other.

============== ================================================================
reset          what you see at the ports
============== ================================================================
``rst_n``      From the second rising edge of ``clk`` after ``rst_n`` falls,
               ``frag_ready``, ``frag_end_ready`` and ``result_valid`` are low.
               The tile in progress and its results are lost, and ring
               accesses end with status 1. After ``rst_n`` rises,
               ``frag_ready`` rises within 8 ``clk`` cycles, and a transfer in
               the first cycle in which it is high is taken. A ring access that
               starts within 4 ``ring_clk`` cycles of the release may still end
               with status 1.
``ring_rst_n`` From the second rising edge of ``ring_clk`` after
               ``ring_rst_n`` falls, ``ring_out_valid`` is low and arriving
               flits are ignored. An access in progress is lost without a
               response. If it had reached the core domain, a write may or may
               not have taken effect. Flits are taken again from the third
               rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
============== ================================================================

With ``scan_mode`` high the synchronisers are bypassed and both resets act
directly, as synchronous inputs of their domains.

Timing budgets
--------------

Every budget below is the delay outside the block, counted from the mean
clock arrival at the block's registers. The Liberty views already include
the clock arrival, so you can time the block from its views alone. Every
input is driven by a ``BUFx2_ASAP7_75t_R`` (the clocks too) and every output
drives 5 fF. The hand-off constraints give each budget as a plain number at
one corner (see Constraints for each corner).

.. list-table::
   :header-rows: 1
   :widths: 40 8 14 13 12 13

   * - ports
     - direction
     - clock
     - functional, max
     - functional, min
     - shift, max
   * - ``frag_valid``, ``frag_pixel``, ``frag_depth``, ``frag_color``, ``frag_coverage``, ``frag_end_valid``
     - in
     - ``core_clk``
     - 560 ps
     - 0
     - 560 ps
   * - ``frag_ready``, ``frag_end_ready``
     - out
     - ``core_clk``
     - 560 ps
     - 0
     - 560 ps
   * - ``result_ready``
     - in
     - ``core_clk``
     - 625 ps
     - 0
     - 625 ps
   * - ``result_valid``, ``result_last``, ``result_data``
     - out
     - ``core_clk``
     - 625 ps
     - 0
     - 625 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 4 ns
     - 0
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4 ns
     - 0
     - 4 ns
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - in, out
     - ``core_clk``
     - 10 ps
     - 0
     - 4 ns
   * - ``scan_in[39]``, ``scan_out[39]``
     - in, out
     - ``ring_clk``
     - 10 ps
     - 0
     - 4 ns
   * - ``rst_n``
     - in
     - ``core_clk``
     - asynchronous
     - none
     - 4 ns
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - asynchronous
     - none
     - 4 ns

Inside the block the fragment ports have 655 ps, the result ports 590 ps and
the ring ports 5,965 ps, the period less the outside delay and the setup
uncertainty. The scan ports are used only in the shift mode, so in the
functional mode they keep the whole period less 10 ps inside. In the
functional mode each reset is an asynchronous input with no hold check, and
its path to the first flop of its synchroniser is bounded to one period of its
own clock (1.25 ns for ``rst_n``, 10 ns for ``ring_rst_n``). Minimum delays
are 0 in the shift mode as well. ``scan_en`` and
``scan_mode`` are held at 0 in the functional mode and at 1 in the shift mode.

Constraints for each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``constraints/``) count every port budget from
the register whose clock arrives nearest the mean, through a procedure of the
sign-off command. That arrival differs by corner, so the package carries one
SDC for each level, mode and sign-off corner, in which each budget is already
resolved to a plain number, as sign-off applies it at that corner. An input
delay is the budget plus the register's clock arrival, and an output delay is
the budget less it, with the late arrival for ``-max`` and the early one for
``-min``. The files name only ports, clocks and library cells, source no other
file, and end with ``set_propagated_clock``, since the numbers assume the
block's own trees. Use the slow files with the SS Liberty and the fast files
with the FF Liberty. There is none for TT, which sign-off does not time.

``scripts/handoff_sdc.tcl`` reads the final netlist and SPEF of the level at
the corner (the block with the slice's timing view and the SRAM's), sources
the block's SDC with the tree built and logs the clock arrival at the
register that each budget counts from. ``scripts/handoff_sdc.py`` then writes
the block's SDC again with those numbers, and heads it with the arrivals it
used. The arrivals, in ps, are these:

============ ============ ============ ============ ============
level        clock        corner       early        late
============ ============ ============ ============ ============
slice        ``core_clk`` SS           231.26       279.01
slice        ``core_clk`` FF           125.03       149.47
block        ``core_clk`` SS           518.33       604.42
block        ``core_clk`` FF           283.11       326.89
block        ``ring_clk`` SS           146.84       179.92
block        ``ring_clk`` FF           78.05        93.11
============ ============ ============ ============ ============

These are the arrivals of the release 1.2 block with the flag set by tile
and ``tile_done`` registered (commit 7b37f5b). So its fragment inputs, with
a 560 ps budget, get an input delay of 1,164.42 ps for ``-max`` at SS and
886.89 ps at FF, and the fragment outputs an output delay of -44.42 ps at
SS.

Port slacks against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times each hand-off SDC alone, in a fresh session on the
package's netlist, SPEF and Liberty of its corner (the block with the
package's slice views and the SRAM's Liberty), and writes the worst path of
every endpoint to ``build/handoff.work/LEVEL.MODE.CORNER.slacks.tsv``. ``make
handoff-timing`` then takes the worst setup and hold slack of each port group
and compares it with the worst slack of the same group in the sign-off run
of the same level, mode and corner, read from the endpoint lines of
``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``. A group is the inputs or
the outputs of one interface on one clock:

============ ==================================================================
level        interfaces
============ ==================================================================
slice        fragments, fills, evicts, results (with ``resolve_valid``),
             control (``cfg_*``, ``event_*``, ``status_*``), scan, reset
block        fragments, results, ring, scan (``core_clk`` and ``ring_clk``),
             resets (``rst_n`` and ``ring_rst_n``)
============ ==================================================================

A group passes within 20 ps. Sign-off extracts the layout again, and its
parasitics are a little lighter than those of the package's SPEF, so the
package's setup slacks at SS are up to 12.5 ps lower in the release 1.2
build. When the slice of
release 1.0 was timed at SS on sign-off's own parasitics instead, every
group agreed within 1.2 ps. A budget resolved at the other corner moves its group by at least
60 ps. A group that starts no endpoint's worst path on either side is left
out, as are the resets' hold checks in the functional mode, which have none.
The check exits with 1 when a
group is outside the tolerance or is timed on one side only, and with 2 when
the sign-off run is missing, older than the package's GDS or cannot be read.
Since sign-off compares the committed views with the package, the package
must come first. ``make signoff`` therefore builds the package with ``make
handoff-package``, runs sign-off on both levels and only then ``make
handoff-timing``. ``make selftest-handoff-timing`` gives the block's slow
functional SDC the fast corner's fragment budget and sees the check fail.

All 182 groups of the release 1.2 build passed. In the block's shift mode
at SS the core resets have 4,775.3 ps of setup slack under the package's
SDC against 4,784.8 ps in sign-off. The largest differences in the
functional mode were these (setup, ps):

============ ======= ================== =========== ===========
level        corner  ports              sign-off    hand-off
============ ======= ================== =========== ===========
block        SS      scan in (core)     307.3       294.8
block        SS      ring in            5,458.9     5,449.5
slice        SS      evicts out         404.2       395.0
slice        SS      fills in           483.5       476.3
block        SS      fragments in       112.6       106.3
slice        SS      fills out          399.3       393.2
============ ======= ================== =========== ===========

The whole table is written to ``build/handoff.work/timing.csv``.

Routing over the block
----------------------

The block keeps the layer plan of its specification (plan, Routing and
power). The slices route M1 to M6 and leave every third M6 track to the
block, and the block routes its own signals on M2 to M7, using those free
M6 tracks for the fill and evict buses to the far slices. M8 and M9 carry
the supply straps. No track over the block is left for the chip, so the
abstract obstructs M1 to M9 over the whole outline. Route the chip's buses
round the block.

Metal-only changes
------------------

Release 1.1 fixed the base layers for the releases that follow it, which
change metal layers only. Both levels carry groups of spare cells for such
changes (plan, Spare cells): every standard cell of a slice lies within
15 um of a whole group and every standard cell of the block within 30 um.
A spare has its inputs tied and its outputs open, and the spare flops are
already sinks of gated clock leaves. A used spare flop must be joined to the
scan enable and into a chain.

The ID register's low byte is a revision field (interface specification,
Registers). Each of its bits is driven by a tie cell with a tie cell of the
other value beside it, so a metal-only release can give a new value.

A change that needs a new slice port cannot be made in metal: each slice is
one hardened layout placed eight times, and its pins and ports stay as they
are. Such a change needs a new base-layer release of the slice and of the
block.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the first metal-only change. It adds ``STATUS`` bit 2
``merged`` and sets the revision field to 0x12, so ``ID`` reads 0x4D4F0012
(interface specification, Registers). For the chip it changes:

* one register bit and the revision, which software reads over the ring;
* the lengths of scan chains 33 and 36, 940 and 938 flops, which no longer
  invert (see Scan);
* the block's masks M1 to M6 and V1 to V5, which must be made again. The
  base layers, the masks M7 to M9 and V6 to V9, and every mask of the
  slice are those of release 1.1.

No port, pin, abstract or outline changes: the LEF differs from release
1.1's only in its first line, which names its build. The timing views and
the hand-off constraints are renewed from the release 1.2 top, whose clock
leaves near the change were routed again. With the flag set by tile, the
clock arrivals that the constraints count from moved by at most 0.5 ps from
those of release 1.2 as first released (see Constraints for each corner).

The release 1.2 top is not signed off at the release bars. The sign-off
command counts the two revision ties that now drive bits 0 and 1 as added
cells and the two that drove them as removed, although every cell keeps
its master and place. The frozen table's ``except`` does not reach those
two goals: listing the four ties there left the goals at 2 and failed an
item of ``frozen`` of its own, so the list was taken out again (run record
"Release 1.2 ECO").

Power grid and bumps
--------------------

Each slice has M1 and M2 rails and a grid of M5 and M6 straps, fed on its M6
supply pins. The block adds the same M5 and M6 grid over the spine, M7 straps
(0.544 um at a 10.8 um pitch) down onto the slices' M6 pins, and M8 and M9
straps of 1.6 um at a 50 um pitch on each rail, centred on the bumps. The
banks of SRAMs get extra M5 straps at a 2.7 um pitch.

The bumps form a 50 um array on each rail, 40 for VDD and 35 for VSS, with
the VSS array offset by 25 um in both directions. Each bump lands on the M9
strap of its net. ``views/merlin_oit.bumps.csv`` lists every bump with its
net, centre, layer and pad size (16 um square, the size that the block's own
drop analysis assumes). In the picture VDD is red and VSS blue, the slices are
light grey and the SRAMs dark grey.

.. image:: ../views/merlin_oit.bumps.png
   :width: 480

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% on each rail at 1.25 times full-load power, and
the two levels' drops add. The sign-off command analyses each level at the
power of its own full-load window at TT (0.7 V), with ideal supplies at the
feed points: the block at one point on M9 for each bump, and the slice at its
M6 supply pins. The block counts each slice at the busiest slice's power in
the block's full-load window, 3.413 mW, 3.6% above the slice's own run, and
each SRAM with 4 mW added to its Liberty power. ``make handoff`` writes that
setting from its own power run, and sign-off compares the committed copy
(``signoff/merlin_oit.slice_power.toml``) with it. Static drop scales with
current, so the figure at 1.25 times full load is 1.25 times the one
measured.

============================= ========== ========== =====================
level                         VDD        VSS        share at full load
============================= ========== ========== =====================
slice, measured               0.153%     0.159%     0.4%
block, measured               1.596%     1.724%     2.0%
sum at full load              1.749%     1.883%     2.4%
sum at 1.25 times full load   2.186%     2.354%     3%
============================= ========== ========== =====================

Both rails are within 3%. The block's worst points lie at the west end of
the spine, by the distributor's clock leaves, and the slice's at its clock
leaf buffers.

Power
-----

The three figures come from separate runs of the block testbench on the final
netlists of both levels, with the activity of their windows. The full-load
window has every slice inserting, with merges, fills and evicts. Idle has no
fragments, with ring accesses running and all eight slice clocks stopped.
Quarter load sends fragments to two slices at the full-load rate of a slice.
Glitches are not counted, since the activity comes from a run without cell
delays.

.. include:: ../views/merlin_oit.power.rst

Standard-cell power at idle is 6.4% and at quarter load 31.2% of full load,
within the specification's 15% and 40%.

Scan
----

The block has 40 chains, each from ``scan_in[n]`` to ``scan_out[n]``. Shift
with ``scan_en`` and ``scan_mode`` high and both clocks at 100 MHz. The
lengths are those that the scan check traced in the final netlists:

======================== ===================== ============ ======= =======
chains                   domain                clock        flops   inverts
======================== ===================== ============ ======= =======
``4s``                   slice ``s`` (0 to 7)  ``clk``      899     yes
``4s+1`` to ``4s+3``     slice ``s``           ``clk``      900     no
32                       top, core domain      ``clk``      936     no
33                       top, core domain      ``clk``      940     no
34, 35, 37 and 38        top, core domain      ``clk``      937     yes
36                       top, core domain      ``clk``      938     no
39                       top, ring domain      ``ring_clk`` 107     yes
======================== ===================== ============ ======= =======

The scan flops of the library have only an inverted output, so a chain
inverts its data once for each flop. A chain with an odd number of flops
delivers at ``scan_out`` the complement of the bit that entered, and the test
program must allow for it. No chain has a lockup latch, since each stays in
one clock domain. The unused spare flops (20 in each slice, 38 in the top)
are on no chain. A metal-only change that uses one must join it to the scan
enable and into a chain. Release 1.2 joined the top's three spare flops that
hold the ``merged`` flag and the merges of the tile and of the resolved tile
into chain 33, and the one that holds ``tile_done_q`` into chain 36, which
each had 937 flops and inverted in release 1.1.

SRAM view
---------

``fakeram_256x128`` has a timing view at the typical corner only and no
layout. The block's SS and FF views time the SRAM paths from that view, with a
10% derate on the SRAM's delays. The power tables count its Liberty power
(1.345 pJ for each clock edge that accesses it and 129 uW of leakage), and
the drop analysis adds 4 mW for each SRAM. Every timing, power and drop figure
that involves the SRAMs is therefore an estimate. The block's GDS leaves the
eight SRAMs as empty outlines, and DRC and LVS took them as black boxes, so
the chip's GDS must supply their layout.

Mask checksums
--------------

``views/masks.sha256`` records the SHA-256 of the final GDS and DEF of the
slice, of the release 1.1 top in ``build/merlin_oit/final`` and of the
release 1.2 top in ``build/eco/final``, in the format of ``sha256sum``. The
release 1.2 stage starts only once the slice and the release 1.1 top match
their lines. ``make
mask-checksums`` writes it after a build and names that build in its second
line. ``make check-masks`` computes the checksums again and names every file
that differs (exit 1) or is missing (exit 2). ``make selftest-masks`` shows it
failing on a GDS written again with the date in its header.

A rebuild gives the same bytes. The GDS is written with zero time stamps,
since the writer otherwise stamps the library and every structure with the
time, and two writes of one DEF then differed in 302 bytes. The release run
of release 1.1 rebuilt both levels from RTL in an empty checkout, and
``make check-masks`` found its four files equal to the recorded ones. The
layout runs use a fixed thread count, on which this depends.

Package of the 1 GHz grade
--------------------------

Release 1.3 adds a grade of the block that runs ``core_clk`` at 1.00 ns
(plan, Release 1.3: a 1 GHz speed grade). Its levels are
``merlin_slice_1ghz`` and ``merlin_oit_1ghz``, and the designs inside are
still ``merlin_slice`` and ``merlin_oit``, so the files of its package keep
the names of the table in Deliverables and you read them the same way. The
grade's top is built directly from the release 1.2 RTL and has no metal-only
change of its own.

``make handoff-1ghz`` collects the package in ``build/handoff_1ghz/``, with
its work files in ``build/handoff_1ghz.work/``. It reads every view back and
then compares the port slacks with the grade's sign-off runs in
``build/signoff/merlin_slice_1ghz/`` and ``build/signoff/merlin_oit_1ghz/``
(see Port slacks against sign-off). The package holds what the 800 MHz
package holds, taken from the grade's own files:

=========================== ============================================ ============================================
item                        800 MHz                                      1 GHz
=========================== ============================================ ============================================
package                     ``build/handoff/``                           ``build/handoff_1ghz/``
committed views             ``views/``                                   ``views/1ghz/``
final layouts               ``build/merlin_slice/final``,                ``build/merlin_slice_1ghz/final``,
                            ``build/eco/final``                          ``build/merlin_oit_1ghz/final``
constraints resolved        ``constraints/LEVEL.MODE.sdc``               ``constraints/LEVEL_1ghz.MODE.sdc``
power windows               patched testbench at 1.25 ns                 patched testbench at 1.00 ns
SRAM estimate               4 mW for each active SRAM                    5 mW for each active SRAM
slices' power for the drop  ``signoff/merlin_oit.slice_power.toml``      ``signoff/merlin_oit_1ghz.slice_power.toml``
feed points of the drop     ``signoff/merlin_oit.bumps.toml``            ``signoff/merlin_oit_1ghz.bumps.toml``
mask checksums              ``views/masks.sha256``                       ``views/1ghz/masks.sha256``
=========================== ============================================ ============================================

The power windows run the release 1.2 testbench from ``build/eco/src``
(``make eco-source``) on the grade's final netlists. Each view that you
commit names ``make handoff-1ghz`` in its first line. The grade's figures
are in Taking the 1 GHz grade.

The grade has its own targets. Each writes only the grade's files, and the
800 MHz package, views and checksums stay as they are.

=========================== ==============================================================
target                      what it does
=========================== ==============================================================
``handoff-package-1ghz``    builds the package, lists it and reads it back
``handoff-1ghz``            the same, then ``handoff-timing-1ghz``
``handoff-slice-1ghz``      builds the slice's part alone, with its port slacks
``check-handoff-1ghz``      reads the package back
``handoff-timing-1ghz``     compares the port slacks with the grade's sign-off runs
``views-1ghz``              copies the text views to ``views/1ghz/``
``slice-power-1ghz``        renews ``signoff/merlin_oit_1ghz.slice_power.toml``
``bumps-1ghz``              writes ``signoff/merlin_oit_1ghz.bumps.toml`` from the
                            floorplan of the grade's top
``mask-checksums-1ghz``     records the final GDS and DEF of both grade levels
``check-masks-1ghz``        checks them against ``views/1ghz/masks.sha256``
=========================== ==============================================================

Because ``signoff/merlin_oit_1ghz.bumps.toml`` is committed, the bump map is
not built until you have run ``make bumps-1ghz``. ``make
selftest-handoff-1ghz`` and ``make selftest-masks-1ghz`` run the grade's
read-back and mask check on the bad inputs of ``selftest-handoff`` and
``selftest-masks`` and must see them fail.

Before the grade's top is built you can stand in another top, for example
the 800 MHz release 1.2 top, to try the package. ``GHANDOFF_TOP`` names the
folder with its ``final`` and ``views``, ``GHANDOFF_FLOORPLAN`` the folder
with its ``outline.tcl`` and ``bumps.toml``, and ``GHANDOFF_BUMPS`` its feed
points. Set ``GHANDOFF`` as well, so that such a package stays apart from
``build/handoff_1ghz``::

    make handoff-package-1ghz GHANDOFF=build/handoff_1ghz.standin GHANDOFF_TOP=build/eco \
      GHANDOFF_FLOORPLAN=build/merlin_oit GHANDOFF_BUMPS=signoff/merlin_oit.bumps.toml

With a stand-in top, ``views-1ghz`` and ``slice-power-1ghz`` refuse to
write.

Taking the 1 GHz grade
----------------------

The 1 GHz grade is a drop-in for the 800 MHz block with these changes for
the chip (figures from the release run of commit 7edac5f, run record
"1 GHz grade", and the power and SLVT share from the runs of commit
7b37f5b, run record "Registered tile_done"):

=============================== ============================== ==============================
item                            800 MHz grade                  1 GHz grade
=============================== ============================== ==============================
``clk`` period                  1.25 ns                        1.00 ns
fragment budget outside         560 ps                         448 ps
result budget outside           625 ps                         500 ps
ring ports                      4 ns                           4 ns
block outline                   378.702 x 260.280 um           381.618 x 269.460 um
slice outline                   87.102 x 58.050 um             87.858 x 58.590 um
west pins from, east pins from  y = 117.084 and 121.692 um     y = 117.612 and 122.220 um
bumps, VDD and VSS              40 and 35                      48 and 35
full-load power, with SRAMs     76.5 mW                        94.2 mW
SLVT cells                      none                           10.4% slice, 1.5% top
views and checksums             ``views/``                     ``views/1ghz/``
=============================== ============================== ==============================

The pin edges, the order of the pins on them and their pitch are those of
the 800 MHz grade. Both pin blocks start 0.528 um further north, because the
slices of the grade are taller, so the chip's routes to the block end that
much higher and the block is 2.9 um wider and 9.2 um taller. The bump array
keeps its pitch and stays centred on the block, which gains a row of VDD
bumps. The budgets count from the mean clock arrival at the block's port
registers, as for the 800 MHz grade (Timing budgets), so the chip's logic to
these ports keeps the same share of the shorter period. The SDC of each mode
and corner in ``views/1ghz`` gives the resolved delays. Leakage rises with
the SLVT cells, which the idle and quarter-load figures include (6.6% and
31.6% of the grade's full load, runs of commit 7b37f5b). Both grades read ``ID`` 0x4D4F0012, so
software must take the grade from the chip's own configuration. The
grade's top carries no buffers against crosstalk, like the low-power
build's, and no crosstalk analysis is run on it: if your chip's sign-off
includes one, run it on the grade's views and SPEF.

Package of the low-power build
------------------------------

Release 1.4 is a build of release 1.2 at 800 MHz that draws less power
(plan, Release 1.4: power recovery, a drop-in build of the 800 MHz grade).
Its levels are ``merlin_slice_lp`` and ``merlin_oit_lp``, with the designs
``merlin_slice`` and ``merlin_oit`` inside, so its package keeps the file
names of Deliverables. Its slice is built from ``rtl/`` with the build's
patch ``lowpower/data_gates.patch`` (``make lp-source``), and its top is
release 1.2's routed top with its setup and crosstalk repair buffers taken
out off the port paths and clock trees, then repaired and routed again where
nets changed (``make recover-top-lp``).

``make handoff-lp`` collects the package in ``build/handoff_lp/``, reads it
back and compares its port slacks with the build's sign-off runs. It reads
the three power figures as release 1.2's package does, with release 1.2's
testbench at 1.25 ns and 4 mW for each active SRAM, so that
``make check-power-lp`` can compare them row by row. The committed views are
in ``views/lp/``, the mask checksums in ``views/lp/masks.sha256``, the
slices' power for the drop in ``signoff/merlin_oit_lp.slice_power.toml``
and the feed points in ``signoff/merlin_oit_lp.bumps.toml``, the same as
release 1.2's. ``make check-dropin`` compares the build's views with
release 1.2's in ``views/``.

Taking the low-power build
--------------------------

The build is meant to go into a chip closed on release 1.2's views without
a change to the chip's floorplan, routing or timing. It keeps release 1.2's
outlines, pins, bump map and clock arrival, and its scan ports' hold side
and scan enable, and the arcs of every functional port but one, so it is
not a drop-in: you must time the two ports listed below again with the
build's views. From the release run of commit 5c5f50e, whose top is
recovered from the 800 MHz top with the merged flag set by tile and
``tile_done`` registered, its functional ports trimmed to that top's arcs
and its cuts kept clear of the slices' own (run records "Functional port
trim" and "Cut clearance at the slice pins"):

=============================== ============================== ==============================
item                            release 1.2                    release 1.4
=============================== ============================== ==============================
ports, registers, function      as specified                   the same; the slice's RTL patch
                                                               keeps every register's next
                                                               state
block and slice outlines        378.702 x 260.280 um,          the same (check passes)
                                87.102 x 58.050 um
pins: names, layers, shapes     ``views/merlin_oit.lef``       the same (check passes)
bump map and power pins         ``views/merlin_oit.bumps.csv`` the same (check passes)
core clock arrival at the port  518.33 / 604.42 ps at SS,      520.02 / 605.65 ps at SS,
registers, early / late         283.11 / 326.89 ps at FF       283.87 / 327.65 ps at FF
``scan_en`` and ``scan_mode``   ``views/merlin_oit_*.lib``     within 1.7 ps at every corner
arcs
hold side of the 40 scan chains ``views/merlin_oit_*.lib``     within 0.6 ps at every corner
setup side of the scan chains   4 ns outside, 0 minimum        262.4 ps of slack or more (table
                                                               below)
functional port arcs            ``views/merlin_oit_*.lib``     within 5 ps but the port
                                                               listed below
standard-cell power, full load  37.758 mW                      33.760 mW
idle, quarter load              2.403, 11.783 mW               2.397, 10.769 mW
=============================== ============================== ==============================

The clock arrival is within 5 ps, and the outlines, pins and bump map are
equal, so the chip's floorplan and routes stay and its port budgets, which
count from the arrival, still hold. Chains stitched between your units keep
their shift-mode hold, because every chain's hold side is within 5 ps of
release 1.2's. These functional arcs are more than 5 ps worse than release
1.2's, or their capacitance more than 10% higher (worst at SS, and at TT
and FF):

=================================== ===================== ================================
port and arc                        worse than release    where it comes from
                                    1.2
=================================== ===================== ================================
``frag_pixel[0]`` hold              5.18 ps SS (56 of     less coupling on its first net
                                    64 entries beyond     and a later clock at its
                                    5 ps), 3.25 ps TT,    capture register; its path has
                                    2.37 ps FF            RVT buffers alone
``ring_in_data[12]`` input          +10.59% (4.56 against a new wire beside the kept
capacitance                         4.12 fF), +10.52% at  input net
                                    TT, +10.42% at FF
=================================== ===================== ================================

If your chip closed these ports with less margin than the figures above, time
them again with the build's views before you take it. The setup side of the
scan ports is held to the published shift budget, not to release 1.2's arcs.
Each arc's change from release 1.2 and the slack left against the budgets,
from ``make check-dropin`` on the build's package:

.. include:: dropin_scan_setup.rst

The build is not checked for crosstalk. No crosstalk analysis is run by
sign-off or by the flow, for the build or for the released grades. Release
1.2's top carries 11,445 buffers that the router placed against crosstalk on
the nets into and over the slices (run record "Power split of release
1.2"), and the build's top carries none, so its noise margins on those nets
are not known. If your chip's sign-off includes a crosstalk analysis, run
it on the build's views and SPEF.

Open items
----------

* The SRAMs have a typical-only timing view and no layout (see SRAM view).
* The hand-off constraints take their clock arrivals from the package's
  SPEF. Their port slacks at SS are up to 12.5 ps below sign-off's (see
  Port slacks against sign-off).
* The drop analysis feeds each bump at one point, which makes it
  pessimistic (see Static IR drop).
* The timing views leave out path exceptions given with ``-through`` or
  ``-to``, which can only make them tighter than the block.
* The block's global route is over the capacity that the router plans with
  where the slices' buses cross the banks (129 tracks on the first pass;
  in the 1 GHz grade 12 tracks after repair, in single gcell edges), although
  detailed routing closes clean in both grades.
* Six mutant survivors remain over both levels, within the specification's
  bars (design review, rows M1 to M9).

Figures not found
~~~~~~~~~~~~~~~~~

These figures are not given by any document or run of the project, and none
is assumed here:

* the skew and latency budget of the chip's clock distribution at ``clk``
  and ``ring_clk``,
* a current or electromigration limit for each bump and strap (the ASAP7
  technology has none),
* power and leakage at SS and FF (power was run at TT only),
* a drop analysis run at 1.25 times full load (the figure above is scaled),
* how much of M7 and of the slices' free M6 tracks the block's own routes
  leave unused.
