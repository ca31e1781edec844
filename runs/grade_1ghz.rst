1 GHz grade
===========

The grade builds release 1.2's design again at 1.00 ns (plan, Release 1.3:
a 1 GHz speed grade). This record follows it from the first synthesis to
the closure of both levels. Run record "1 GHz grade top floorplan" covers
the top's floorplan and its congestion maps.

.. image:: merlin_oit_1ghz_routed.png
   :width: 480

The routed grade top, drawn from its final DEF by ``flow/picture.py``.

First synthesis
---------------

The slice was synthesized at 1.00 ns twice, with the flow's 10% late
derate (``make synth-slice-1ghz``, eight threads, high effort). The
synthesis tool's own estimate of the layout decided it:

============================ ============ ============ ============
figure                       800 MHz      1 GHz,       1 GHz,
                             (1.25 ns)    LVT and RVT  with SLVT
============================ ============ ============ ============
cells                        17,555       19,226       18,153
flops, gated                 3,599, 94.1% 3,599, 94.1% 3,599, 94.1%
cell area                    2,719.4 um2  2,902.7 um2  2,773.8 um2
SLVT                         0            0            2,429 (13.4%)
layout estimate              met, +5 ps   missed by    met, +1 ps
                                          10 ps
worst slack, report_checks   -78.2 ps     -64.6 ps     -63.3 ps
============================ ============ ============ ============

The latest path with LVT and RVT alone ran from ``u_resolve.transmit[1]``
back to itself, and with SLVT from ``u_resolve.layer_color[0][8]`` to
``u_resolve.color[12]``, the resolve multiply. The grade takes the SLVT
netlist, which is also the smaller. Its outline, frozen from it at 56%
utilization and 3:2, is 87.858 x 58.590 um
(``flow/settings/merlin_slice_1ghz.outline.tcl``).

``RESOLVE_LAYERS`` stays 2: the resolve multiply met 1.00 ns with SLVT, and
the tile resolve keeps its 253 cycles. No RTL was changed for the grade.

The top, release 1.2's patched RTL synthesized at 1.00 ns with the same
three Vts (``make synth-top-1ghz``), has 20,450 cells, 6,666 flops of which
93.4% are gated, 66 SLVT cells (0.3%), and met the layout estimate by 3 ps,
its latest path from the core reset synchronizer to ``frag_ready[0]``.

First placement and first full pass
-----------------------------------

The slice placed at +42.6 ps and routed at +21.8 ps setup and +9.9 ps hold
by the flow's timer, with no router violation. Its first whole sign-off run
passed 26 checks: setup +27.8 ps, hold +10.8 ps. It failed ``ir`` (VDD
0.264% at ``clkbuf_leaf_3_clk``, against the grade's 0.25%), the
``rebuilt`` and ``record`` checks, which had no committed views and rows
yet, and ``faults``, whose floorplan target did not yet read the grade's
settings (it checked the grade's slice against the 800 MHz outline).

The first top was built on the 800 MHz floorplan options and placed at
+70.7 ps. Its global route overflowed by 414 tracks, 776 after repair, and
it was not routed (run record "1 GHz grade top floorplan").

Closure
-------

* Slice drop: the M5 straps went from 5.4 to 2.7 um apart, which halves the
  rails' run to a strap. The slice was rebuilt from its floorplan, and the
  drop fell to 0.102% on VDD and 0.113% on VSS.
* Top floorplan: the macro pairs moved under the columns, with 20 um
  channels and 28 um bands (run record "1 GHz grade top floorplan").
* Top drop: with the 800 MHz grid the top read 3.098% on VSS, 21.7 mV at
  ``clkbuf_leaf_34_clk`` (8.64, 156.06) at the west end of the spine, and
  1.2 to 1.5% along the rest, at an estimated 4.4 mW a slice. The top's M5
  and M7 straps went from 10.8 to 5.4 um apart and M8 and M9 from 1.6 to
  2.0 um wide, the widest the rules allow. The same reading then gave VDD
  1.065% and VSS 1.810%, 12.7 mV at ``clkbuf_0__10287_`` (5.4, 150.66).

Both readings ran ``--only power,ir`` of the top's configuration, with the
slices at the estimate. The package then measured the busiest grade slice
at 4.370 mW, which the sign-off runs below use.

======================================= ============ ============
figure                                  slice        top
======================================= ============ ============
setup at SS, sign-off                   +29.4 ps     +56.6 ps
hold at FF, sign-off                    +9.7 ps      +10.9 ps
static drop, VDD / VSS                  0.102% /     1.065% /
                                        0.113%       1.810%
cells, SLVT share (final netlists)      10.4%        7.3%
flops gated                             94.1%        93.4%
clock tree slew at SS, worst            56.3 ps      44.0 ps
spares, worst reach                     240, 12.5 um 28.2 um
======================================= ============ ============

The slice's whole sign-off run (``signoff run
signoff/merlin_slice_1ghz.toml --record``) gave SIGNOFF PASS with 29
checks. ``make own-checks-1ghz`` passed every check on both levels: flat
setup +24.7 ps at SS and hold +10.3 ps at FF, clock slew within 60 ps at
every corner in both modes, idle 6.4% and quarter load 31.3% of the grade's
full load (47.7 mW of cells), no unknown control output after reset, all
40 chains shifting (longest 937 flops), 8 revision bits each with a
partner, and the floorplan check 49 of 49.

The top's whole sign-off run (``signoff run signoff/merlin_oit_1ghz.toml
--record``) passed 30 checks and failed ``faults``: the two faults of the
800 MHz top plant their bug in ``rtl/``, while the grade reads release
1.2's patched copy in ``build/eco/src``, so neither reached a check. Each
fault now carries the planted RTL into that copy (``make -B eco-source``,
and for the crossings fault ``tests/faults/top_netlist_1ghz.sh``, which
also resynthesizes the grade's top), and ``--only faults`` then passed 2
of 2. Its worst setup path runs from ``result_ready`` to the collector's
data gate enable, the path that review row G2 expected at about -31 ps,
and the fragment inputs keep +107.2 ps, so the skid register of the plan
was not needed::

    0.0566   slack (MET)  result_ready -> u_collector.u_data_gate.u_icg
    drop/VDD 1.0653 % (at most 2.15), 7.46 mV at clkbuf_leaf_0__10287_ (4.968, 139.05)
    drop/VSS 1.8099 % (at most 2.15), 12.7 mV at clkbuf_0__10287_ (5.4, 150.66)
    port_skew/func/SS/core_clk 0.018287 ns (at most 0.05)

``make handoff-timing-1ghz`` found all 182 port groups of the grade's
package within 20 ps of these sign-off runs. Both levels at 1.25 times the
grade's full load add to 1.46% on VDD and 2.40% on VSS, against 3% a rail.

Release run
-----------

In an empty checkout of commit 7edac5f, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every level of both grades, release 1.2's
change and both packages from RTL, then ran the sign-off command at the
release bars on the five configurations and the own checks of both grades,
2 hours 1 minute in all at eight threads. Excerpts::

    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna
    SIGNOFF FAIL merlin_oit_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, faults
    SIGNOFF PASS merlin_slice_1ghz: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit_1ghz: 32 passed; not applicable: frozen, antenna
    HANDOFF TIMING PASS: 182 port group slacks within 20.0 ps of sign-off   (both packages)
    MASKS PASS: 6 files match views/masks.sha256
    MASKS PASS: 4 files match views/1ghz/masks.sha256
    own_1ghz: PASS

The grade's figures equal those above to the tenth of a picosecond or
percent, and its rebuilt GDS and DEF match the checksums recorded from the
working build. ``merlin_oit_eco`` failed only the goals ``cells_added`` and
``cells_removed`` (2 each, 'tool:' rows), as in its last release run. CI
(``.ci/run``, 22 steps, empty home) passed on a fresh clone of the same
commit while the release run shared the machine.
