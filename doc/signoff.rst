Merlin-OIT sign-off
===================

Both levels, ``merlin_slice`` and ``merlin_oit``, are signed off by the
sign-off command with the configurations in ``signoff/``. The project's own
checks below cover the targets that the command does not measure. Which tool
runs each of them is listed in ``tools/``.

Own checks
----------

Each check prints its progress, one ``FIGURE NAME ITEM VALUE`` line for each
figure, and ends with ``PASS`` or ``FAIL``. It exits with status 1 when a
limit is missed and with status 2 when an input is missing or cannot be read,
so a check that cannot run never passes. The limits are those of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 24 14

   * - script
     - checks
     - limit
     - input
     - run
   * - ``scripts/vt_share.py``
     - SLVT share of the standard cells of each level, counted by the Vt
       suffix of the cell name. Macros, physical cells and the slice
       instances are left out.
     - at most 35%
     - final netlist of each level
     - ``make check-vt``
   * - ``scripts/gated_share.py``
     - Share of each level's flip-flops whose clock pin traces back through
       buffers and inverters to the level's own clock gate (``GCLK``) rather
       than to a clock port. Spare flops are counted apart and left out.
     - at least 90%
     - final netlist of each level
     - ``make check-gating``
   * - ``scripts/power_ratio.py``
     - Standard-cell power of the idle and quarter-load windows as a share of
       the workload window
     - at most 15% and 40%
     - ``build/power/RUN.power.rpt``
     - ``make check-power-ratio``
   * - ``scripts/reset_xcheck.sh``
     - Four-state run from an unknown state (``tb/reset_xcheck_tb.sv``): no
       control output of the top or of a slice is unknown once reset has acted
     - no unknown
     - RTL, then the final netlists
     - ``make check-xprop``
   * - ``scripts/scan_shift.sh``
     - Traces the 40 chains through both netlists, then shifts a random
       pattern through each one in shift mode (``tb/scan_shift_tb.sv``) and
       compares it at ``scan_out``. Every flop but a spare must be on a chain.
     - every chain
     - final netlists
     - ``make check-scan``
   * - ``scripts/flat_timing.sh``
     - Worst setup and hold slack of the top linked over the slice netlist,
       with each level's SPEF, in both modes at SS and FF
     - no negative slack
     - final netlists and SPEF
     - ``make check-flat-timing``
   * - ``scripts/clock_slew.sh``
     - Slew at every pin that a clock reaches, of the slice, of the top with
       the slice's timing view and of the top linked over the slice netlist,
       in both modes at SS, TT and FF
     - the clock path transition that the constraints set
     - final netlists and SPEF, the slice's timing views
     - ``make check-clock-slew``
   * - ``scripts/spare_check.py``
     - Spare-cell groups of each level, found by connectivity: every kind
       present, the spare share, each cell's reach to a whole group and, at
       the top, a spare partner for each revision tie
     - 15 um slice, 30 um top
     - final DEF of each level, the cell, SRAM and slice LEFs
     - ``make check-spares``
   * - ``scripts/mask_checksums.py``
     - SHA-256 of each level's final GDS and DEF against the release's
       record, ``views/masks.sha256``
     - every file equal
     - final GDS and DEF of each level
     - ``make check-masks``
   * - ``scripts/cut_spacing.py``
     - Spacing of every pair of cuts of V2 to V9 in each level's final GDS,
       read whole, by Euclidean distance, so that a gap between two short
       edges counts as any other. Bars as the flow's layout deck states the
       kit's rules: 33 nm on V4 and V5, 45 nm on V6 and V7, 57 nm on V8 and
       V9; on V2 and V3 18 nm facing and 23 nm corner to corner, the smaller
       of the kit's two corner rules, since the check does not read the
       metal. Cuts that overlap in part are a miss too. V0 and V1, within
       the cells, are not read. Sign-off's layout deck reads a sample of
       windows of a large die; this check reads all of it.
     - the kit's rules
     - final GDS of each level
     - ``make check-cuts``
   * - ``scripts/handoff_timing.py``
     - Worst setup and hold slack of each port group under the hand-off
       SDC of each level, mode and corner, against the sign-off run's
     - within 20 ps
     - the package, ``build/signoff/LEVEL/``
     - ``make handoff-timing``, after sign-off
   * - ``eco/layers.py``
     - Layers of the release 1.2 top's GDS that differ from release 1.1's,
       shape by shape, and the cells and their places
     - metal and via layers only, and the ``frozen`` table of
       ``merlin_oit_eco`` keeps every other wiring layer
     - final GDS of both tops
     - ``make eco-masks``

``make own-checks`` runs them all but the hand-off timing, which ``make
signoff`` runs after the sign-off command, since it needs that run. By default they read
``build/LEVEL/final/LEVEL.v``, ``build/LEVEL/final/LEVEL.spef`` and
``build/LEVEL/final/LEVEL.def``, and you can point them elsewhere with
``SLICE_FINAL``, ``TOP_FINAL``, ``SLICE_SPEF``, ``TOP_SPEF``, ``SLICE_DEF``
and ``TOP_DEF`` (for example the synthesized netlists for an early Vt
count). ``make check-xprop XCHECK_VIEWS=rtl`` runs the reset check on the RTL
alone.

``make eco-own-checks`` runs the same checks on the release 1.2 top: its
final netlist, SPEF and DEF in ``build/eco/final``, the patched testbench
for the power windows and the patched RTL for the reset check (from
``SOURCE_DIR``, the patched copy), the spare check against the release 1.1
DEF with 33 spares used, and the layer comparison. Each writes to a folder
of its own under ``build/eco``.

``make own-checks-1ghz`` runs the same checks on the 1 GHz grade (plan,
Release 1.3: a 1 GHz speed grade), with the floorplan check of both placed
levels. It reads the final netlists, SPEF and DEF in
``build/merlin_slice_1ghz/final`` and ``build/merlin_oit_1ghz/final``, the
slice's views in ``build/merlin_slice_1ghz/views`` and the grade's own
constraints (``constraints/merlin_slice_1ghz.*.sdc`` and
``constraints/merlin_oit_1ghz.*.sdc``), so flat timing runs at 1.00 ns. The
power windows run the patched testbench of release 1.2 at 1.00 ns, and the
reset check reads the patched RTL, both from ``build/eco/src``. The limits
are those of the 800 MHz grade, and idle and quarter load are shares of the
grade's own full load. The grade's 5 mW for each active SRAM does not enter,
because the ratio check leaves the macros out. ``make signoff`` checks the
grade's masks apart, with ``make check-masks-1ghz`` against
``views/1ghz/masks.sha256``. Each check writes its
log and its folder under ``build/own_1ghz``. The target hands its files to
the checks through ``TOP_FUNC_SDC``, ``POWER_PERIOD_NS`` and the like, and
you can point it at other builds with ``GRADE_SLICE_BUILD``,
``GRADE_TOP_BUILD`` and ``GRADE_OWN``. ``make selftest-own-checks-1ghz``
shows the flat timing and clock slew checks failing on their small bad
inputs under the grade's constraints.

``make own-checks-lp`` runs the same checks on the low-power build (plan,
Release 1.4: power recovery, a drop-in build of the 800 MHz grade), from
``build/merlin_slice_lp`` and ``build/merlin_oit_lp`` and the build's own
constraints, with the reset check on the build's RTL (``build/lp/src``).
Its limits differ: no SLVT cell at all, every clock tree pin at most 55 ps
(``CLOCK_LIMIT_PS``) and the top's root gates at most 50 ps
(``GATE_PINS``, ``GATE_LIMIT_PS``), at every corner. The spare check takes
the release 1.1 DEF and 33 spares used, as for release 1.2, since the
build's top is release 1.2's. It adds three checks of its own:

- ``check-power-lp`` (``scripts/power_compare.py``): the build package's
  power against release 1.2's, row by row; full load at most 90% of
  release 1.2's, idle and quarter load no higher than release 1.2's and
  within 15% and 40% of the build's own full load, the same test, seed,
  corner and window, and the fragment rate, cycles and resolve of release
  1.2's workload.
- ``check-dropin`` (``scripts/dropin_check.py``) against release 1.2's
  views in ``views/``: the core clock's early and late arrival at the port
  registers from the headers of the hand-off constraints at SS and FF,
  within 5 ps; the port arcs of the block's timing models at SS, TT and
  FF, each table entry read at release 1.2's index points with the build's
  table interpolated there, by port and side (plan, Drop-in, corrected
  after the first build); and both LEFs' pins (direction, use, layer and
  every rectangle), both outlines and the bump map equal. The port rules
  are four. Functional ports: every setup, hold and clock-to-output entry
  no worse by more than 5 ps (the early clock-to-output arc judged by how
  much sooner it comes), and no input capacitance more than 10% higher.
  ``scan_en`` and ``scan_mode``: both sides within 5 ps. The hold side of
  ``scan_in`` and ``scan_out`` on all 40 chains: within 5 ps. Their setup
  side: positive slack at SS and FF in both modes under the package's own
  hand-off constraints, read from its port slacks. The check prints the
  worst change of every port and arc class at each corner and writes the
  scan setup table that the integration notes include
  (``doc/dropin_scan_setup.rst``). The build fails it on the functional
  ports, and the miss stands in ``signoff/pending`` under ``check-dropin``
  with its figures and cause until the check passes.
- ``handoff-timing-lp``: the package's port slacks against sign-off's, as
  for the released grades, so that a port group more than 20 ps apart fails
  the build. It needs the sign-off command's timing of both levels.

``make selftest-lp`` shows them failing: the drop-in checks on release
1.2's views with an arrival 6 ps late, one functional setup entry, one scan
hold entry and one ``scan_en`` setup entry 6 ps worse, a scan input's setup
slack made negative, and one pin moved, the power comparison on release
1.2's own figures, and the slew check on the build with 40 ps and 30 ps
limits; release 1.2's views pass the drop-in checks against themselves.
``make lp-figures`` runs the figures of one attempt of run record
"Low-power build".

Clock tree slew
~~~~~~~~~~~~~~~

The clock tree is what the timer reaches from each clock's source: the
clock ports, buffers and inverters, both sides of each clock gate, any mux,
the clock pins of the macros and, at the top, of the slices, and the
register clock pins. Each pin is held to the tightest limit among the clocks
that reach it, read from the constraints as the timer holds them. The check
fails with status 2 when a clock has no limit, when a register clock pin is
reached by no clock, or when a clock net has no parasitics. The flow extracts
one set of parasitics a level, because the PDK has one set of extraction
rules, so the same SPEF serves all three corners. Each level, mode and
corner writes ``build/clock_slew/RUN.rpt`` with the pins over the limit and
the 20 worst pins.

Gate-level runs
~~~~~~~~~~~~~~~

The netlist simulations read the cell models of the PDK in place, without
their timing. The PDK models RVT cells only, so a copy of its modules renamed
for LVT and SLVT is written to ``build/cells/``.

A scan chain may invert, because the ASAP7 scan flops have only ``QN``. The
trace counts the flops of each chain and the inversions along it, and
``scan_out`` must equal the bit that entered that many cycles earlier, with
that parity. A chain that splits, ends at no port or leaves a flop out fails
in the trace. The shift then finds a chain that is stitched but does not
shift, such as a flop whose scan enable is not connected.

Spare cells
~~~~~~~~~~~

From release 1.1 both levels carry groups of spare cells, so that a later
fix can be made in the metal layers alone. A spare keeps its instance name
when such a fix puts it to use, so every check finds spares by connectivity
and never by name. A spare is a standard cell with signal pins whose every
output pin is either unconnected or on a net that reaches no input pin and
no port. Cells without signal pins (fillers, taps and decaps) are neither
spares nor used cells, and the SRAM macros and the slice instances are not
standard cells.

The kind of a spare comes from its master name:

=========== ========================== ===========================================
kind        masters                    use in a fix
=========== ========================== ===========================================
inverter    ``INV*``                   inversion, and with an ao22 a 2:1 mux
buffer      ``BUF*``                   repowering, delay
nand2       ``NAND2*``                 two-input logic
nor2        ``NOR2*``                  two-input logic
aoi         ``AOI*``                   and-or-invert logic
oai         ``OAI*``                   or-and-invert logic
xor         ``XOR2*``, ``XNOR2*``      comparison, parity
ao22        ``AO22*``                  2:1 mux, since the library has no mux cell
flop        ``SDF*``                   a register bit, the levels' own scan flop
tiehi       ``TIEHI*``                 a constant 1
tielo       ``TIELO*``                 a constant 0
=========== ========================== ===========================================

Two spares belong to the same group when their centres are within 5 um, and
groups are the clusters that these links form. A group is whole when it
holds at least one spare of every kind. The reach from a cell to a group is
the largest centre-to-centre distance from the cell to any member of the
group, so that the whole group is within reach, and a cell's reach is the
smallest over the whole groups. The check measures it for every placed
standard cell that is not a spare. A level misses when:

* a cell's reach is over 15 um in the slice or 30 um at the top, or there is
  no whole group,
* a kind has no spare,
* spares are under 0.5% or over 2% of the level's standard cells,
* the revision pattern matches more or fewer than 8 tie cells, or a bit
  has no partner of its own,
* for a metal-only change, the number of used spares differs from the one
  given, or a used spare flop's scan input comes from a tie or its scan
  enable from anything but the level's scan enable.

The eight revision ties drive the low byte of the ID register. The top's
check finds them by instance name (``REVISION_TIES``, by default
``*u_revision*``) and takes their loads, the ID read gates, as the bits. A
bit is the net that reaches those read pins, and its value comes from the
tie that drives it. Each bit is matched one to one with an unloaded tie of
the other value within 5 um, and no partner may serve two bits, so that
every bit can be flipped in metal.

A metal-only change is checked against the released DEF of its level
(``--base``, ``TOP_SPARE_BASE`` in make). A used spare is a cell that had
every output unloaded in the released DEF and drives something now. The
two are matched by place, master and orientation, never by name, and a
spare missing from its place fails the check. The groups and the reach are
taken from the released DEF, since a used spare no longer counts as one. The
check counts the used and free spares of each kind, names each used cell,
counts a partner tie that now drives a revision bit apart, and fails unless
the used count equals ``--spares-used`` (``TOP_SPARES_USED``, 0 by default,
10 for release 1.2).

The report gives the count of each kind, the spare share, the groups that
are not whole with the kinds they lack, the worst reach with the cell's name
and centre, the cells over the limit, and each revision bit with its value
and partner. You can run the check on any placed DEF, for example::

    python3 scripts/spare_check.py --def build/merlin_slice/03_place.def \
      --lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
      --limit-um 15

Each line of the DEF's components, pins and nets must be read, and the
counts must agree with the section headers, else the check exits with
status 2. The top's DEF needs the SRAM LEF and the slice's LEF, which
``make check-spares`` takes from ``build/merlin_slice/views/`` when it is
built and from ``views/`` otherwise.

Two of the netlist checks treat a flop whose every output is unloaded as a
spare. ``gated_share.py`` leaves spare flops out of the gated share and
prints their count for each level (``FIGURE spare_flops``), so gated spares
cannot lift the share. The scan trace lists them apart
(``FIGURE scan_spare_flops``) and needs no chain for them. Every other flop
must be on a chain, and the trace names each one that is not. A flop that
drives anything is counted and chained whatever its name.

Power windows
~~~~~~~~~~~~~

``flow/power_activity.sh`` runs the block testbench (``workload``, ``idle``
and ``quarter``) on the final netlists at the functional clock. Each run must
pass and print the FIGUREs that bound its window. The run is then repeated up
to the end of the window while the simulator records the activity of every
net from its start. The nets' activity is given to the cell pins on them and
written as ``build/power/RUN.saif``.

``flow/power.tcl`` links the top over the slice netlist, so that the slices'
cells count at the top, and reads both levels' SPEF where they exist. It
writes ``build/power/RUN.power.rpt`` with the lines ``run``, ``corner`` and
``parasitics``, the counts of annotated pins and the power table by group.
Standard-cell power is the total less the ``Macro`` and ``Pad`` rows, so the
SRAMs are left out. The ratio check fails if under 95% of the pins have read
activity or if the three reports differ in corner or parasitics. Power is
taken at TT, and ``POWER_CORNER`` selects another corner.

Self-tests
~~~~~~~~~~

Each check is shown to fail on a small bad input of its own in
``tests/cases/``. The target passes only when the check exits with status 1.

========================== ================================================
target                     bad input
========================== ================================================
``selftest-vt``            a slice netlist with half of its cells SLVT
``selftest-gating``        a slice netlist with three of five flops on the
                           clock port
``selftest-gating-spares`` a slice netlist with eight gated flops, a used
                           flop named like a spare on the clock port and
                           three gated spare flops, which would pass if
                           spares were counted or chosen by name
``selftest-power-ratio``   reports with idle at 19% of full load
``selftest-xprop``         the top RTL with a slice whose ``status_busy``
                           register has no reset
``selftest-scan``          small netlists in which one flop of each slice's
                           chain 3 has its scan enable tied low
``selftest-scan-spares``   the same netlists with every chain whole, a spare
                           flop with its output open and a used flop named
                           like a spare that drives an inverter but no chain
``selftest-flat-timing``   small netlists whose slice SPEF puts 5 pF on a
                           register to register net
``selftest-handoff``       a small package without GDS or bump picture,
                           with an empty slice SPEF, a block LEF that is not
                           closed and two power rows that cannot be read
``selftest-clock-slew``    small netlists whose slice SPEF puts 12 fF on the
                           net from a clock gate to two registers
``selftest-bench``         patches of the RTL in ``tests/cases/bench/``, one
                           for each check of the testbench: evicted bits
                           never cleared, macros enabled in every cycle, a
                           root gate hold that never ends, a waiting flag
                           that misses two window entries, fills never
                           counted
``selftest-spares``        a generated level with four whole groups, which
                           must pass, and the same level without one group;
                           two revision bits sharing one partner; a bit with
                           no partner; and a metal-only change of that level
                           that must pass, the same with one spare more than
                           given, and with the used flop's scan input tied
``selftest-layers``        two small layouts whose change moves a cell as
                           well as a wire on M2 (after the same change
                           without the move, which must pass)
``selftest-cuts``          small layouts from ``tests/cases/cuts/make_cases.py``:
                           a block turned by 180 degrees whose V5 lies 32 nm
                           across the short edges from a V5 above it, V2
                           cuts facing at 17 nm, V4 cuts 30 nm apart corner
                           to corner, and two V6 cuts that overlap (after a
                           layout with every pair at its bar, which must
                           pass)
========================== ================================================

``make selftest-checks`` runs all fourteen, with ``selftest-handoff-timing``
and ``selftest-masks``. ``selftest-bench`` passes only when
every patch fails its run with the message that its ``case.toml`` names.

Hand-off check
~~~~~~~~~~~~~~

``scripts/check_handoff.py`` reads back every view of ``build/handoff/``
(``make check-handoff``, and the last step of ``make handoff``). Each view
must be present, not empty and readable in its format: the GDS header and
end, with the slice's structure in the block's GDS, the LEF macro and its
end, the Liberty library group with its braces closed, the Verilog module,
the SPEF header and its last net, a clock in each SDC, the bump table, the
picture and the pin table. Each power row must give its figures, seed and
window, and its activity file must record that window. The manifest must list
every file with its size and SHA-256. The check exits with status 1 when a
view fails and 2 when there is no package at all.
