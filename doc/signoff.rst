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
       than to a clock port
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
       compares it at ``scan_out``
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

``make own-checks`` runs them all. By default they read
``build/LEVEL/final/LEVEL.v`` and ``build/LEVEL/final/LEVEL.spef``, and you
can point them elsewhere with ``SLICE_FINAL``, ``TOP_FINAL``, ``SLICE_SPEF``
and ``TOP_SPEF`` (for example the synthesized netlists for an early Vt
count). ``make check-xprop XCHECK_VIEWS=rtl`` runs the reset check on the RTL
alone.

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

======================== ================================================
target                   bad input
======================== ================================================
``selftest-vt``          a slice netlist with half of its cells SLVT
``selftest-gating``      a slice netlist with three of five flops on the
                         clock port
``selftest-power-ratio`` reports with idle at 19% of full load
``selftest-xprop``       the top RTL with a slice whose ``status_busy``
                         register has no reset
``selftest-scan``        small netlists in which one flop of each slice's
                         chain 3 has its scan enable tied low
``selftest-flat-timing`` small netlists whose slice SPEF puts 5 pF on a
                         register to register net
``selftest-handoff``     a small package without GDS or bump picture,
                         with an empty slice SPEF, a block LEF that is not
                         closed and two power rows that cannot be read
``selftest-clock-slew``  small netlists whose slice SPEF puts 12 fF on the
                         net from a clock gate to two registers
``selftest-bench``       patches of the RTL in ``tests/cases/bench/``, one
                         for each check of the testbench: evicted bits
                         never cleared, macros enabled in every cycle, a
                         root gate hold that never ends, a waiting flag
                         that misses two window entries, fills never
                         counted
======================== ================================================

``make selftest-checks`` runs all nine. ``selftest-bench`` passes only when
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
