Registered tile_done
====================

The flag's tile flops now take ``tile_done_q``, the layer store's
``tile_done`` registered beside the layer store, in place of ``tile_done``
itself (plan, Release 1.2 in metal). The distributor keeps the unregistered
signal. The change is in ``eco/merged_by_tile.patch``, so the 800 MHz top's
metal change, the 1 GHz top and the low-power top all take it. The
figures of this record come from the builds and sign-off runs in the
working checkout of commits 7b37f5b to 59c3fa6, which hold the same design
and layouts, and from the release run of commit 5554287 (Runs).

.. image:: registered_tile_done_change.png
   :width: 600

Wires added (red) and removed (blue) on M1 to M6 of the 800 MHz top against
release 1.1, drawn by ``make eco-picture``. The register sits in
``spare_37`` at the right, under the band's east end, and its copy runs
west along the band to the tile groups at the left.

Cause
-----

In the change of run record "Merged flag by tile", ``tile_done`` left the
layer store as logic of the same cycle, the schedule's end and the
resolve mask, and had to reach the tile flops 200 um away within that
cycle. The metal change can route only on M2 to M5 between the wires that
it keeps, and its chain of spare buffers across the band between the banks
took 157 and 172 ps a stage. Setup at SS missed by 0.27 ps in sign-off and
by 32.0 ps in the project's flat timing, on
``u_layer_store.resolve_mask[7]`` to ``spare_32_flop/D``.

Fix
---

``tile_done_q`` gives the wire a whole cycle. It keeps the flag's rule, for
two reasons that the testbench now checks in every run:

* Every merge of a tile is counted by its ``tile_done``, and the next
  tile's fragments are taken only after ``tile_done``, so a merge counted
  in the cycle of ``tile_done_q`` is still the ending tile's. In the runs
  the first merge after a ``tile_done`` came 22 cycles later at the closest.
* The last beat of a tile that touched a slice is counted after the cycle
  of its ``tile_done_q``, in which ``resolved_merged`` is loaded. In the
  runs it came two cycles after ``tile_done`` at the closest. A tile that
  touched no slice is counted in the cycle of its ``tile_done``, one cycle
  before its ``tile_done_q``, and has no merge.

The tile order checks that ``tb/run_bench.sh`` binds into the top follow
``tile_done_q``. They fail a merge counted in a ``tile_done_q`` cycle, a
count in a tile's own ``tile_done_q`` cycle, a count of a tile with slices
before its ``tile_done_q``, and an empty tile whose ``tile_done_q`` does not
follow its count by one cycle. A run passes only if the checks measured
the margins. All 14 runs pass on the patched RTL, among them ``merged`` and
``merged_tiles`` with the expected answers unchanged. Faulty copies fail
them:

========================================== ================================= ===============================================
fault                                      runs that fail                    message
========================================== ================================= ===============================================
a second register on ``tile_done_q``       ordering, tiles, dirty_quads,     ``the TILES count in the cycle of its own
                                           ring, merged, merged_tiles        tile_done_q, resolve_mask 10001111``
a merge forced into a tile_done_q cycle    merged_tiles, tiles, ring         ``1 merges counted in the cycle of
                                                                             tile_done_q``
a count forced into its tile_done_q cycle  workload, merged_tiles            ``the TILES count in the cycle of its own
                                                                             tile_done_q, resolve_mask 11111111``
a collector that never counts a tile       workload                          ``the run ended with a tile still waiting
                                                                             for its TILES count or its tile_done_q``
the checks' ``merge_sum`` tied to 0        merged                            none: the run fails because no margin
                                                                             was measured
========================================== ================================= ===============================================

The two forced faults are testbench ``force`` statements in a scratch copy.
No fault of the RTL alone put a merge into a ``tile_done_q`` cycle, since a
tile's last merge came 265 cycles before its ``tile_done`` at the closest,
so that check was shown with a testbench force. A distributor that ignored
``tile_closed`` failed every run on the testbench's own fragment port check
first.

The 800 MHz top
---------------

``eco/plan.py`` registers ``tile_done`` in the free group nearest the tapped
net, ``spare_37``, whose NOR2 adds the synchronous reset from ``net9490``,
1.1 um away. The flop takes the nearest ungated leaf and joins scan chain 36
ahead of bank 1's ``evict_stage[2]`` register, 1.9 um away. Its output
leaves on the group's own buffer along the chain of the earlier version::

    eco plan: tile_done from _16428_ registered in spare_37, 19.6 um from the net's nearest pin, reset from net9490 (1.1 um), carried by spare_37_buf spare_27_buf spare_25_buf spare_23_buf spare_22_buf, stretches of 45 57 55 46 28 um, then 70 um to spare_32
    eco plan: tile_done's register spare_37_flop into the chain ahead of u_layer_store.g_bank[1].u_bank.evict_stage[2]$_SDFF_PP0_ (1.9 um), clocked by clknet_leaf_127_clk (0.6 um)
    eco plan: the patched logic gives the next state of the flag, both tile flops and tile_done's register, and the answer, in 8000 random states
    eco plan: 35 spare cells used, 93 nets to route, written to build/eco/plan.tcl
    eco: router call 1 left 0 violations

The layer comparison lists the same masks as before, M1 to M6 and V1 to V5:

===== ======= =====
layer removed added
===== ======= =====
M1    118     146
M2    707     1063
M3    645     1360
M4    243     1167
M5    85      596
M6    21      0
V1    118     146
V2    276     506
V3    117     351
V4    32      387
V5    14      0
===== ======= =====

In the flow's final timing the tile flop's path now starts at
``spare_37_flop`` and meets setup at SS with 281.6 ps to spare; the two band
stretches still take 157.0 and 172.4 ps. The whole sign-off run of
``merlin_oit_eco`` (28 minutes, with ``--record``) passed every item of
``slack``::

    pass setup/func/SS: 0.092611 ns (at least 0), result_ready to u_collector.u_data_gate.u_icg/ENA
    pass hold/func/FF: 0.011538 ns (at least 0), u_collector.g_bank[1].g_entry[0].g_lane[1].value[13]$_DFF_P_/QN to ...
    fail pending/setup/func/SS: nothing fails under the pending row merlin_oit_eco:slack:setup/func/SS: remove the row
    pass nets_rerouted: 93 (at most 93)
    fail cells_added: 2 (at most 0) [open: tool: ...]
    fail cells_removed: 2 (at most 0) [open: tool: ...]
    SIGNOFF FAIL merlin_oit_eco (not signed off): 29 passed; failed: slack; open: goals; not applicable: antenna, faults, record

It failed ``slack`` only on the pending row of the miss, which commit
59c3fa6 then took out. The worst setup path is release 1.1's again. The two
goals that the command misreads read 2 and 2 as before. ``make
eco-own-checks`` passed every check, with flat setup +18.7 ps at SS and
hold +11.0 ps at FF, all 40 chains shifting, 33 spares used and the layer
comparison.

=============================== ================== ==================
figure                          unregistered       registered
                                (679cf70)
=============================== ================== ==================
setup slack at SS               -0.27 ps (not met) +92.6 ps
tile flop's path, flow at SS    not met            +281.6 ps
flat setup at SS, hold at FF    -32.0, +11.0 ps    +18.7, +11.0 ps
hold slack at FF                +11.5 ps           +11.5 ps
block power (sign-off)          76.488 mW          76.490 mW
standard-cell power, full load  37.756 mW          37.758 mW
idle, quarter load              2.401, 11.781 mW   2.403, 11.783 mW
timed endpoints                 34,908             34,912
routed wire length              968,026 um         968,043 um
static IR drop                  1.597% VDD,        1.597% VDD,
                                1.726% VSS         1.726% VSS
clock slew at TT, sign-off      32.8 ps            32.8 ps
spares used, nets rerouted      31, 86             33, 93
=============================== ================== ==================

The 1 GHz grade's top
---------------------

The grade's top was synthesized again from the patched copy and placed and
routed anew; the slice is unchanged. At the settings of the run before, the
global route came out worse than the 33 tracks of the release run of commit
7edac5f. Repair at global route had put 10,731 repeaters against crosstalk
(``load_slew`` cells) on nets into and over the slices, for no limit of the
sign-off, and their reroute raised the overflow. Without them the first
pass was left, whose overflow lay in the bands above and below the banks,
where the bank logic and the collector pack. Each row is a run to global
route, judged there (tracks over the router's adjusted capacity, setup
slack of the flow after repair at SS):

===================================== ======= ======= ========
settings                              first   repair  setup ps
===================================== ======= ======= ========
density 0.45, repeaters (as before)   38      64      +20.7
density 0.45, no repeaters, from the  38      36      +51.6
same tree
density 0.30, no repeaters            14      12      +33.9
===================================== ======= ======= ========

The build takes the last row: ``PLACE_DENSITY 0.30`` and
``CROSSTALK_CURES 0`` in the grade's settings, with the router's hook on
every stage of the top, as the low-power top has it. The run record "1 GHz
grade top floorplan" had 0.30 at 7 tracks after repair with the repeaters.
After detailed routing the flow read +44.4 ps of setup and +11.8 ps of hold,
with no router violation.

.. image:: registered_tile_done_1ghz.png
   :width: 480

The whole sign-off run of ``merlin_oit_1ghz`` (``--record``) passed every
check but ``levels``::

    pass setup/func/SS: 0.051019 ns (at least 0), result_ready to u_collector.read_pointer[4]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.010791 ns (at least 0), ring_in_data[0] to u_ring_node.u_stop.ring_out_data[0]$_SDFF_PP0_/D
    pass drop/VDD: 0.98 % (at most 2.15)
    pass drop/VSS: 1.639 % (at most 2.15)
    fail merlin_slice: build/signoff/merlin_slice_1ghz/report.json says PASS, but changed since: build/eco/src/rtl/oit_layer_store.sv, ...
    SIGNOFF FAIL merlin_oit_1ghz (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, record

``levels`` failed because the slice's sign-off report in the working
checkout predates the patched RTL, which its configuration lists among its
inputs; the slice itself is unchanged. The release run signs the slice off
again before the top. ``make own-checks-1ghz`` failed on
``check-floorplan``, whose scan trace stopped at a pair of clock inverters
(``CKINVDCx20``) that placement's repair had put on chain 32; with those
followed (commit 56c606f) the check passes, and the scan shift of the own
checks had passed all 40 chains on the final netlist.

=============================== ================== ==================
figure                          before (679cf70)   now
=============================== ================== ==================
global route, first / repair    48 / 40 tracks     14 / 12 tracks
setup slack at SS               +34.1 ps           +51.0 ps
hold slack at FF                +10.7 ps           +10.8 ps
flat setup at SS, hold at FF    +24.7, +10.3 ps    +24.7, +10.3 ps
standard-cell area of the top   7,318.2 um2        5,418.1 um2
SLVT share of the top           7.3%               1.5%
routed wire length              977,933 um         995,911 um
static IR drop                  1.043% VDD,        0.980% VDD,
                                1.835% VSS         1.639% VSS
block power (sign-off)          96.084 mW          94.227 mW
standard-cell power, full load  47.747 mW          45.846 mW
idle, quarter load              6.7%, 31.6%        6.6%, 31.6%
clock slew at SS, top           44.2 ps            44.4 ps
=============================== ================== ==================

The top carries no repeater against crosstalk now, like the low-power top,
and no analysis of crosstalk is run on it.

The low-power build's top
-------------------------

The build's top is recovered from the new 800 MHz top, as before: 30,787
buffers were taken out, 13,825 nets changed, and the hold side of the scan
chains was held to the new top's arcs. The slice is unchanged. After
detailed routing the flow read +24.2 ps of setup and +11.5 ps of hold.

.. image:: registered_tile_done_lp.png
   :width: 480

The whole sign-off run of ``merlin_oit_lp`` (``--record``) passed every
check but ``levels``, for the same reason as the 1 GHz top's. The build's
own checks pass but ``check-dropin``, on the functional ports as before,
and ``handoff-timing-lp``, which in the working checkout ran while the
top's sign-off run was still writing its timing:

=============================== ================== ==================
figure                          before (679cf70)   now
=============================== ================== ==================
top setup at SS, hold at FF     +40.5, +12.1 ps    +35.9, +12.1 ps
flat setup at SS, hold at FF    +4.8, +11.6 ps     +16.8, +11.6 ps
standard-cell power, full load  33.761 mW          33.760 mW
release 1.2's, same testbench   37.756 mW          37.758 mW
idle, quarter load              2.395, 10.766 mW   2.397, 10.769 mW
release 1.2's idle, quarter     2.401, 11.781 mW   2.403, 11.783 mW
clock arrival against 1.2       within 3.3 ps      within 2.4 ps
scan enable, scan hold side     2.5, 1.1 ps        1.7, 0.6 ps
scan setup slack                250.9 ps or more   263.1 ps or more
functional entries over 5 ps    1,278              1,323
worst functional arc            10.3 ps            15.2 ps
                                (``result_last``   (``result_data``
                                early)             late)
input capacitance over 10%      1 (SS)             1 at each corner
clock slew, slice / top at SS   53.3 / 46.3 ps     53.3 / 47.8 ps
=============================== ================== ==================

The worst functional arc moved to ``result_data[49]``'s late clock to
output at SS (786.64 against 771.49 ps at the table's corner point), on the
nets that the recovery routed anew beside the kept port nets. The build
stays not a drop-in, with more entries beyond the bound than before.

Runs and what was not run
-------------------------

The builds and whole sign-off runs above were made in the working checkout,
one sign-off run at a time, with ``--record`` for the three tops. The
release run then took commit 5554287, which holds those records, into an
empty checkout with an empty build folder, built every level of the three
builds with make (about 25 minutes), and found each final GDS and DEF equal
to its recorded checksum and each text view equal to the committed one. It
then ran, one at a time, the sign-off command at the release bars on the
six configurations, the three hand-off comparisons and the own checks,
in the order of ``make signoff`` but without the release 1.1 top::

    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF FAIL merlin_oit_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, faults
    SIGNOFF PASS merlin_slice_1ghz: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit_1ghz: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS merlin_slice_lp: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit_lp: 32 passed; not applicable: frozen, antenna
    HANDOFF TIMING PASS: 182 port group slacks within 20.0 ps of sign-off (each of the three packages)
    MASKS PASS: 6 files match views/masks.sha256
    own_1ghz: PASS
    MASKS PASS: 4 files match views/1ghz/masks.sha256
    DROPIN LIBERTY FUNCTIONAL FAIL: 1323 table entries or arcs beyond 5.0 ps, 3 input capacitances beyond 10%, 287475 compared
    own_lp: FAIL, check-dropin
    MASKS PASS: 4 files match views/lp/masks.sha256

``make own-checks`` and ``make eco-own-checks`` passed every check, with the
figures above. The whole run took two hours from the first sign-off run.

``merlin_oit_eco`` failed only ``goals``, on the two 'tool:' rows of cells
added and removed, which the release bars do not let stand open. The
release 1.1 top (``merlin_oit``) was not signed off again; its layout is
byte for byte the one that its checksums record. A first attempt of the
release run was stopped after the slice: it had been started under
``make -n``, whose flag reached the make commands of the sign-off
command's planted faults, so that they printed their steps without running
them and ``faults`` failed. Its results were discarded.
