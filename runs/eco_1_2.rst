Release 1.2 ECO
===============

Release 1.2 adds ``STATUS`` bit 2 ``merged`` in metal only on the release
1.1 top (plan, Release 1.2 in metal). The stage ran on a rebuild of release
1.1 whose top and slice matched ``views/masks.sha256``. The figures of the
stage come from the build in the working checkout and the whole sign-off run
of ``merlin_oit_eco`` that wrote its rows of ``runs/signoff.csv`` (commit
3740a72). The release run of commit 171bb70, below, rebuilt the same bytes
and gave the same figures.

.. image:: eco_1_2_change.png
   :width: 600

Wires added (red) and removed (blue) on M1 to M6 over the changed area,
drawn by ``make eco-picture`` from the two GDS files.

Cells and nets
--------------

The plan used the flop and six gates of group ``spare_33``, beside the merge
sum registers, and three gates of group ``spare_20``, beside the answer
register, and moved revision bits 0 and 1 to ``spare_revision_0`` and
``spare_revision_1``. It found its taps by function: the served-access
strobe, low active, on ``net22521`` (one of 5 nets that carry it), the
decode of register 2, low active, on ``_20335_`` (the only one), and the
core reset, high active, on ``net39513`` (one of 26, the nearest routed no
higher than M5). The patched logic gave the flag's next state and answer in
4,000 random states before the stage wrote its plan.

The stage routed 39 nets again: the 10 new nets, the 18 nets that gained or
lost a pin (taps, the two clock leaves of the flop, the scan link, the scan
enable, the two groups' tie nets and the two revision bits), and 11 nets
with M1 or M2 wires over the used cells. Every other net was held as
special wiring. The router closed in one call with no violation, and the
finishing stage found none::

    eco: 67118 nets held as special wiring, 39 to route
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
M1    47      57
M2    286     441
M3    258     563
M4    84      385
M5    25      157
M6    6       0
V1    47      57
V2    115     215
V3    43      142
V4    10      102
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
flag flop D                     +504.0   +43.3    ``access_register[7]``, and
                                                  ``merge_sum[2]`` for hold
answer register bit 2 D         +478.5   +100.2   ``access_register[7]``, and
                                                  itself for hold
flag flop SI (scan)             +1,019.3 +53.7    ``merge_sum[0]``
``merge_sum[3]`` SI (scan)      +1,066.5 +32.6    the flag flop
=============================== ======== ======== ==============================

No repair was needed. The block's worst setup slack at SS is +94.7 ps on
the same path as in release 1.1, 0.02 ps lower, and its worst hold slack at
FF +11.5 ps, equal. The flag flop's clock pin, now on the merge sum
registers' leaf, arrives at 579.8 ps at SS. That leaf, routed again with one
sink more, also clocks the distributor's port register
``slice_greater_nearer``, which now takes its clock at 579.6 ps (575.7 ps
in release 1.1). The skew at the port registers at SS rose from 17.4 to
19.9 ps in the functional mode and from 19.9 to 20.1 ps in the shift mode,
where the flag's flop is itself the farthest port register (limit 62.5 ps)::

    port_skew/func/SS/core_clk 0.019942 ns (at most 0.0625),
    u_distributor.slice_greater_nearer$_SDFFE_PP0P_/CLK at 0.5796, mean 0.5597
    port_skew/shift/SS/core_clk 0.020106 ns (at most 0.5),
    spare_33_flop/CLK at 0.5798, mean 0.5597

Sign-off and own checks
-----------------------

::

    SIGNOFF OPEN merlin_oit_eco (not signed off): 30 passed; open: goals;
    not applicable: antenna, faults, record
    PASS  frozen       12 of 12 items passed
    OPEN  goals        5 of 7 items passed
          fail cells_added: 2 (at most 0) [open: tool: ...]
          fail cells_removed: 2 (at most 0) [open: tool: ...]
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/core_clk 0.019942 ns (at most 0.0625)
    PASS  ir           2 of 2 items passed
          drop/VDD 1.5959 % (at most 2)
          drop/VSS 1.7241 % (at most 2)

The own checks of the changed top (``make eco-own-checks``) passed: SLVT 0%,
gated flops 93.4%, no unknown control output after reset on the patched RTL
and the final netlist, all 40 chains shift (chain 33 with 938 flops), flat
setup +18.7 ps at SS and hold +11.0 ps at FF, clock slew 43.8 ps at SS in
the top, idle power 6.3% and quarter load 31.2% of full load from the
patched testbench on the final netlist, ten spares used and each revision
bit on a partner of its own, and the layer comparison.

The two open goals count the revision ties. The partner ties had no
connection in release 1.1 and drive the bits now, and the old ties have
none now. The command's own extracts of both layouts list the same 912,828
instances with the same masters and places, and its ``base_layers`` item
finds no change, so the rows in ``signoff/pending`` start with 'tool:'.

What failed on the way
----------------------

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

Release run
-----------

In an empty checkout of commit 171bb70, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL, release 1.1's top
(matching its checksums), the release 1.2 stage and the package in 14
minutes. It then ran the sign-off command at the release bars on the three
configurations (12, 21 and 20 minutes), the hand-off timing comparison and
the own checks of both tops, 73 minutes in all::

    eco: the top and slice match release 1.1's checksums
    eco: router call 1 left 0 violations
    layers: PASS, metal and via layers only, and the frozen table keeps every other one
    HANDOFF PASS: 30 views read
    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna
    SIGNOFF FAIL merlin_oit_eco (not signed off): 31 passed; failed: goals;
    not applicable: antenna, faults
      resets in      core_clk  setup  sign-off    4770.6  hand-off    4747.9  FAIL, -22.7 ps
    HANDOFF TIMING FAIL: 1 port groups differ from sign-off by more than 20.0 ps
    MASKS PASS: 6 files match views/masks.sha256
    spare_check: merlin_oit: 10 spares used, as expected

At the release bars the two pending goals count as failures. Every own
check of both tops passed but the hand-off timing comparison. Its one miss
is the core resets of the block under the shift-mode SDC at SS. That path
runs through ``net39513``, the reset net that the flag taps, to the
``DROPPED`` counter's registers. The tap and its longer wire took 56 ps of
its slack in sign-off (4,826.8 ps in release 1.1, 4,770.6 ps now), and the
package's extraction puts 22.7 ps more on it. The plan took the nearest
reset net routed no higher than M5, and did not weigh the load it adds. The
miss stands in ``signoff/pending`` under the check's own key.

CI (``.ci/run``, 18 steps) passed on a fresh clone of commit 171bb70 with an
empty home in 16 minutes, while the release run shared the machine, and on
one of commit d3584d2, which adds the documents, in 13 minutes.
