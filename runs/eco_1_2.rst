Release 1.2 ECO
===============

Release 1.2 adds ``STATUS`` bit 2 ``merged`` in metal only on the release
1.1 top (plan, Release 1.2 in metal). The stage ran on a rebuild of release
1.1 whose top and slice matched ``views/masks.sha256``. The figures of the
stage come from a build in the working checkout and the whole sign-off run
of ``merlin_oit_eco`` on it; the release run of commit 470831e (below)
rebuilt the same bytes from an empty checkout and gave the same figures.
The first version of the stage, whose release run of commit 171bb70 is
summed up below, tapped a reset net directly and missed the hand-off timing
comparison.

.. image:: eco_1_2_change.png
   :width: 600

Wires added (red) and removed (blue) on M1 to M6 over the changed area,
drawn by ``make eco-picture`` from the two GDS files. The SRAM macros of
the spine are hatched. The flag's group is at the left, the reset tap at
the right.

Cells and nets
--------------

The plan used the flop and six gates of group ``spare_33``, beside the merge
sum registers, three gates of group ``spare_20``, beside the answer
register, and the buffers of groups ``spare_37``, ``spare_27``,
``spare_24`` and ``spare_22``, and moved revision bits 0 and 1 to
``spare_revision_0`` and ``spare_revision_1``. It found its taps by
function: the served-access strobe, low active, on ``net22521`` (one of 5
nets that carry it), the decode of register 2, low active, on ``_20335_``
(the only one), and the core reset, high active, on ``net9490`` (one of 26).
The reset net is the one closest to a free spare buffer whose cell lies
under no net that reaches above M5: ``spare_37_buf`` is 1.1 um from a pin
of ``net9490``. The four buffers carry the reset to ``spare_33_aoi21`` in
stretches of 45, 83, 75 and 70 um of Manhattan distance, the fewest buffers
with no stretch over 100 um. The patched logic gave the flag's next state
and answer in 4,000 random states before the stage wrote its plan::

    eco plan: reset from net9490 at spare_37_buf, 1.1 um from the net's nearest pin
    eco plan: reset carried by spare_37_buf spare_27_buf spare_24_buf spare_22_buf, stretches of 45 83 75 70 um
    eco plan: 16 spare cells used, 48 nets to route, written to build/eco/plan.tcl

The stage routed 48 nets again: the 14 new nets, the 22 nets that gained
or lost a pin (the outputs of the four merge sum registers and of the
write and data bit registers, the three tapped nets, the answer register's
old input, the two clock leaves of the flop, the scan link, the scan
enable, the six groups' tie nets and the two revision bits), and 12 nets
with M1 or M2 wires over the used cells. Every other net was held as special wiring. The router
closed in one call with no violation, and the finishing stage found none::

    eco: 67113 nets held as special wiring, 48 to route
    eco: router call 1 left 0 violations
    [INFO DRT-9903] check_drc: 0 violations.
    [INFO ANT-0002] Found 0 net violations.

Layers
------

``eco/layers.py`` compared the final GDS with release 1.1's, shape by shape
on every layer of the top's wiring, and the cells and their places:

===== ======= =====
layer removed added
===== ======= =====
M1    56      70
M2    320     446
M3    275     554
M4    95      499
M5    30      258
M6    6       0
V1    56      70
V2    123     203
V3    46      148
V4    13      169
V5    4       0
===== ======= =====

No placed cell and no cell's content differs, and no base layer. The masks
to remake are M1 to M6 and V1 to V5. M6 and V5 lose the wires of the spare
flop's old clock leaf and of one net over the used cells, which the stage
routed again below M6. The sign-off command's ``frozen`` check found M7 to
M9 and V6 to V9, the base layers, ports, pins, pin order and outline
unchanged.

Timing of the new paths
-----------------------

Worst slack at each end of the new logic, in the functional mode, from the
sign-off run (ps):

=============================== ======== ======== ==============================
end                             setup SS hold FF  worst start
=============================== ======== ======== ==============================
flag flop D                     +304.0   +43.0    the core reset's second stage,
                                                  through the four buffers, and
                                                  ``merge_sum[2]`` for hold
answer register bit 2 D         +454.0   +99.3    ``access_register[7]``, and
                                                  the flag flop for hold
flag flop SI (scan)             +1,027.2 +50.5    ``merge_sum[0]``
``merge_sum[3]`` SI (scan)      +1,064.4 +33.3    the flag flop
=============================== ======== ======== ==============================

No repair was needed. In the shift mode at SS the flag's reset from
``rst_n`` has 4,861.9 ps, and the ``DROPPED`` counter's reset, which the
first version slowed, 4,824.8 ps (4,826.8 ps in release 1.1). The tapped
net gains one buffer input on a stub of about a micron.

The block's worst setup slack at SS is +93.9 ps on the same path as in
release 1.1 (+94.8 ps), from the port ``result_ready`` to the clock gate of
the collector's data. The path's cells and wires are the same, but the
input delay of the port counts from the clock arrival at the block's port
registers, which the command put 0.8 ps later (1,228.1 against 1,227.3 ps
of external delay), since the stage routed the merge sum registers' clock
leaf again with the flag's flop on it. Its worst hold slack at FF is +11.5
ps, equal. The flag flop's clock pin arrives at 580.3 ps at SS. The same
leaf clocks the distributor's port register ``slice_greater_nearer``,
which now takes its clock at 580.2 ps (575.7 ps in release 1.1). The skew
at the port registers at SS rose from 17.4 to 20.5 ps in the functional
mode and from 19.9 to 20.6 ps in the shift mode, where the flag's flop is
itself the farthest port register (limit 62.5 ps)::

    port_skew/func/SS/core_clk 0.020459 ns (at most 0.0625),
    u_distributor.slice_greater_nearer$_SDFFE_PP0P_/CLK at 0.5802, mean 0.5597
    port_skew/shift/SS/core_clk 0.020599 ns (at most 0.5),
    spare_33_flop/CLK at 0.5803, mean 0.5597

Sign-off and own checks
-----------------------

The whole sign-off run of ``merlin_oit_eco`` on the build in the working
checkout (21 minutes), excerpts::

    SIGNOFF OPEN merlin_oit_eco (not signed off): 31 passed; open: goals;
    not applicable: antenna, faults
    PASS  frozen       12 of 12 items passed
    OPEN  goals        5 of 7 items passed
          fail cells_added: 2 (at most 0) [open: tool: ...]
          fail cells_removed: 2 (at most 0) [open: tool: ...]
          pass nets_rerouted: 48 (at most 48)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/core_clk 0.020459 ns (at most 0.0625)
    PASS  ir           2 of 2 items passed
          drop/VDD 1.5959 % (at most 2)
          drop/VSS 1.7243 % (at most 2)

``make handoff-timing`` on the package built from that top::

      resets in      core_clk  setup  sign-off    4784.8  hand-off    4775.3  ok
    HANDOFF TIMING PASS: 182 port group slacks within 20.0 ps of sign-off

That line is the block's shift mode at SS. Its worst core reset path is
the root clock gate enable of slice 0, as in release 1.1 (4,786.9 ps
there). The own checks of the changed top (``make eco-own-checks``)
passed: SLVT 0%, gated flops 93.4%, no unknown control output after reset
on the patched RTL and the final netlist, all 40 chains shift (chain 33
with 938 flops), flat setup +18.7 ps at SS and hold +11.0 ps at FF, clock
slew 43.8 ps at SS in the top, idle power 6.3% and quarter load 31.2% of
full load from the patched testbench on the final netlist, 14 spares used
and each revision bit on a partner of its own, and the layer comparison.

The two open goals count the revision ties. The partner ties had no
connection in release 1.1 and drive the bits now, and the old ties have
none now. The command's own extracts of both layouts list the same 912,828
instances with the same masters and places, and its ``base_layers`` item
finds no change, so the rows in ``signoff/pending`` start with 'tool:'.
Both goals were run again with the installed command (1.6d), ``--only
frozen,goals``, on the build of the first version, and read 2 and 2; the
whole run above reads the same.

The frozen table's ``except`` list was then tried on the same build, with
the four ties by name (``spare_revision_0``, ``spare_revision_1`` and the
``u_tie`` cells of ``g_bit[0]`` and ``g_bit[1]``) and a reason. The goals
still read 2 and 2, and the ``frozen`` check failed on an item of its own,
because no frozen item finds a change that the names could match::

    fail listed: 4 frozen.except names that match no change: spare_revision_0,
    spare_revision_1, u_ring_node.u_registers.u_revision.g_bit[0].g_high.u_tie,
    u_ring_node.u_registers.u_revision.g_bit[1].g_low.u_tie
    fail cells_added: 2 (at most 0) [open: tool: ...]
    fail cells_removed: 2 (at most 0) [open: tool: ...]

The list was taken out again, and ``--only frozen,goals`` then gave
``frozen`` 12 of 12 items passed and the goals as before. The two rows in
``signoff/pending`` stand, with this attempt in their reasons, so release
1.2 is still not signed off at the release bars.

What failed on the way
----------------------

* The first version of the stage (commit 171bb70) took the reset straight
  from ``net39513``, the reset net nearest the flag's group routed no
  higher than M5, and routed that net on to the group. The net's one load
  leads to the ``DROPPED`` counter's registers, and their reset path lost
  56 ps in sign-off (4,826.8 ps in release 1.1, 4,770.6 ps). Under the
  package's shift-mode SDC at SS the core resets then had 22.7 ps less
  slack than in sign-off, outside the 20 ps of the hand-off comparison
  (release run of that version, below). The plan did not weigh the load
  that the tap adds.
* One spare buffer beside ``net9490`` (``spare_37_buf``) over the whole
  186 um to the flag's group drove 45.6 fF, with a slew of 379 ps at its
  output and 557 ps at ``spare_33_aoi21``, over the library's 320 ps; the
  finishing stage's limit report listed both pins. The plan now cuts the
  way into stretches of at most 100 um, each with a buffer of its own. The
  stretch from ``spare_24`` to ``spare_22`` detours round the SRAM macros,
  and its buffer drives 28.7 fF with a slew of 240.7 ps.
* The first route left 3 violations (end-of-line spacing on M2) between the
  input and the output of ``spare_33_nand2`` after four calls of the
  router. Swapping the NAND's inputs left 3, and swapping the NOR's inputs
  left 4. Four held nets had M2 wires over the group and took its pin
  tracks. The plan now routes again every net with M1 or M2 wires over a
  used cell, and the route closed in one call.
* The group ``spare_1``, whose flop's leaf has no M6 wires, was tried to
  keep M6 and V5. Its area is crowded: global routing went over capacity,
  and 21 violations were left. The stage went back to ``spare_33``.
* The finishing stage stopped in the drop analysis (PSM-0021): the database
  read from DEF had no layer resistance. The platform's values are now set
  after the Liberty, whose units they take, and the flow's own drop figures
  equal release 1.1's (1.42% VDD, 1.54% VSS).
* The first ``frozen`` table listed the changed layers, and the check
  failed on every one: its ``layers`` are those that must not change. The
  table now keeps M7 to M9 and V6 to V9, and ``eco/layers.py`` checks that
  the two lists together cover every wiring layer.
* The sign-off bench takes at most 12 runs, so the flag's cases run at the
  end of the ring run of the patched testbench.
* The first make include reused the names of the timing ECO's variables
  and target, which made its planner's self-test fail in CI. They were
  renamed.

Release run of the first version
--------------------------------

In an empty checkout of commit 171bb70, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL, release 1.1's top
(matching its checksums), the first version of the stage and the package in
14 minutes, and ran the sign-off command at the release bars on the three
configurations (12, 21 and 20 minutes), the hand-off timing comparison and
the own checks of both tops, 73 minutes in all::

    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna
    SIGNOFF FAIL merlin_oit_eco (not signed off): 31 passed; failed: goals;
    not applicable: antenna, faults
      resets in      core_clk  setup  sign-off    4770.6  hand-off    4747.9  FAIL, -22.7 ps
    HANDOFF TIMING FAIL: 1 port groups differ from sign-off by more than 20.0 ps
    MASKS PASS: 6 files match views/masks.sha256

Release run
-----------

In an empty checkout of commit 470831e, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL, release 1.1's top
(matching its checksums), the release 1.2 stage and the package in 11
minutes. It then ran the sign-off command at the release bars on the three
configurations (10, 21 and 20 minutes), the hand-off timing comparison and
the own checks of both tops, 69 minutes in all. Make exits with 2, since
``merlin_oit_eco`` fails::

    eco: the top and slice match release 1.1's checksums
    eco plan: reset carried by spare_37_buf spare_27_buf spare_24_buf spare_22_buf, stretches of 45 83 75 70 um
    eco: router call 1 left 0 violations
    layers: PASS, metal and via layers only, and the frozen table keeps every other one
    HANDOFF PASS: 30 views read
    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna
    FAIL  goals        5 of 7 items passed
          fail cells_added: 2 (at most 0) [open: tool: ...]
          fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF FAIL merlin_oit_eco (not signed off): 31 passed; failed: goals;
    not applicable: antenna, faults
      resets in      core_clk  setup  sign-off    4784.8  hand-off    4775.3  ok
    HANDOFF TIMING PASS: 182 port group slacks within 20.0 ps of sign-off
    MASKS PASS: 6 files match views/masks.sha256
    spare_check: merlin_oit: 14 spares used, as expected

At the release bars the two pending goals count as failures, so the
release 1.2 top is not signed off. Every other check of the three
configurations passed or did not apply, and every own check of both tops
passed. The rebuilt
release 1.2 top is byte for byte the one whose checksums commit 470831e
records, and its figures equal those of the working checkout's run above.

CI (``.ci/run``, 18 steps) passed on a fresh clone of commit 470831e with
an empty home in 13 minutes, while the release run shared the machine.
