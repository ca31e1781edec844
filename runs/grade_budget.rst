1 GHz grade budget
==================

The released 800 MHz layout of both levels was timed at SS in the functional
mode to find the paths that the 1 GHz grade must speed up (plan, Release
1.3: a 1 GHz speed grade). The run was ``make slack-histogram`` on the
inputs of commit c679a21, with ``scripts/slack_histogram.tcl`` and
``scripts/budget.mk`` as the commit of this record adds them.
It read the release 1.1 databases in ``build/merlin_slice/final`` and
``build/merlin_oit/final``, whose GDS and DEF have the checksums of
``views/masks.sha256``. Each level was timed on its own by the timer of
the flow (``$(PNR)``, four threads) on the flow's SPEF, with
``constraints/merlin_slice.func.sdc`` for the slice and
``constraints/merlin_oit.func.sdc`` and the slice's slow timing view
(``build/merlin_slice/views/merlin_slice_slow.lib``) for the top. Both
levels took 3 seconds.

Each endpoint is listed with the worst path to it, over every path group,
in ``build/budget/LEVEL.endpoints.txt``. The histogram and the groups are in
``build/budget/LEVEL.histogram.rpt``, and the worst path of each group in
full in ``build/budget/LEVEL.paths.rpt``.

The timer of the flow reads the slice's worst path at +18.7 ps, the same
figure as the flat timing check, where the sign-off command reads +34.0 ps,
and the top's at +93.5 ps against +94.8 ps (run record "Release 1.1"). Every
figure here is the flow timer's.

Histograms
----------

Setup slack in 50 ps bins. The last row holds every endpoint of +400 ps and
more, among them all the scan inputs (at least +492.4 ps in the slice and
+600.7 ps in the top).

============== ========= ========== ========= ==========
slack ps       slice     cumulative top       cumulative
============== ========= ========== ========= ==========
+0 to +50      156       156        0         0
+50 to +100    147       303        1         1
+100 to +150   297       600        15        16
+150 to +200   1,225     1,825      190       206
+200 to +250   199       2,024      521       727
+250 to +300   13        2,037      944       1,671
+300 to +350   82        2,119      1,176     2,847
+350 to +400   127       2,246      930       3,777
+400 and over  5,293     7,539      13,672    17,449
============== ========= ========== ========= ==========

The endpoints of each level are these:

====================== ======= =======
endpoint               slice   top
====================== ======= =======
register data          3,598   6,655
scan input             3,599   6,665
clock gate enable      26      127
output port            316     192
slice pin                      2,704
SRAM pin                       1,104
reset bypass input             2
all                    7,539   17,449
====================== ======= =======

Groups below +250 ps
--------------------

The period falls by 250 ps, so 2,024 slice endpoints and 727 top endpoints
lie below +250 ps. A path that starts at an input port is grouped by the
port, a path that ends at an output port by the port, and any other by the
first instance of its endpoint (the slice's own port registers by name).
The column "1.00 ns" estimates the slack at the grade's clock from the
same path. A register path loses the whole 250 ps. A port path loses 250
ps less the cut in its delay, which is 20% like the period: 138 ps for
the fragment ports (560 to 448 ps) and 125 ps for the result ports (625
to 500 ps).

Slice:

================== ========= ========= ========= ==================================================
group              endpoints 800 MHz   1.00 ns   worst path
================== ========= ========= ========= ==================================================
``u_resolve``      108       +18.7     -231.3    ``u_resolve.picked[1][1]`` to
                                                 ``u_resolve.effective[1][5]``
``u_merge``        167       +32.8     -217.2    ``u_merge.near[45]`` to ``u_merge.scaled_near[22]``
``u_cache``        1,624     +33.0     -217.0    ``u_merge.scaled_far[9]`` to
                                                 ``u_cache.g_slot[1].last[38]``
``result_color``   24        +36.3     -213.7    ``u_resolve.layer_color[0][0]`` to
                                                 ``result_color[2]``
``u_fill_evict``   6         +71.1     -178.9    ``u_cache.slot_tag[16]`` to
                                                 ``u_fill_evict.outstanding``
``u_window``       69        +74.5     -175.5    ``u_cache.slot_tag[4]`` to
                                                 ``u_window.issue_color[23]``
``u_request_gate`` 1         +104.5    -145.5    ``u_cache.slot_tag[16]`` to the gate's enable
``fill_req_valid`` 1         +131.8    -118.2    ``u_cache.slot_tag[16]`` to ``fill_req_valid``
``evict_data``     24        +201.9    -48.1     ``u_fill_evict.request_slot[1]`` to
                                                 ``evict_data[81]``
================== ========= ========= ========= ==================================================

No slice port path lies below +250 ps. Of the 1,624 slot array endpoints,
1,420 are reached worst from the resolve's ``lookup_slot`` (from +98.9 ps)
and 96 from the merge (from +33.0 ps).

Top:

========================= ========= ========= ========= ============================================
group                     endpoints 800 MHz   1.00 ns   worst path
========================= ========= ========= ========= ============================================
input ``result_ready``    26        +93.5     -31.5     ``result_ready`` to
                                                        ``u_collector.u_data_gate.u_icg/ENA``
output ``result_*``       26        +100.0    -25.0     ``u_clock_reset.u_core_reset.second`` to
                                                        ``result_valid``
input ``frag_*``          6         +108.6    -29.4     ``frag_valid[3]`` to ``u_distributor.ready_q``
``u_layer_store``         182       +110.0    -140.0    ``u_layer_store.step[0]`` to macro 0's gate
                                                        enable in bank 0
``u_collector``           45        +143.8    -106.2    ``u_collector.read_pointer[5]`` to
                                                        ``u_collector.result_data[108]``
``u_distributor``         298       +146.3    -103.7    ``u_distributor.work_color[73]`` to
                                                        ``u_distributor.g_slice[6].out_color[9]``
output ``frag_*``         5         +150.2    +12.2     ``u_distributor.ready_q`` to
                                                        ``frag_end_ready``
``u_clock_reset``         9         +176.3    -73.7     ``u_clock_reset.u_core_reset.second`` to
                                                        slice 3's root gate enable
``u_ring_node``           20        +182.9    -67.1     ``u_ring_node.u_registers.merge_sum[0]`` to
                                                        ``g_counter[2].low[15]``
``u_slice4``              71        +195.1    -54.9     bank 0's ``beat0_select[2]`` to
                                                        ``u_slice4/fill_data[22]``
``u_slice0``              22        +197.4    -52.6     bank 0's ``beat0_select[0]`` to
                                                        ``u_slice0/fill_data[27]``
``u_slice1``              9         +217.8    -32.2     bank 0's ``beat1_select[1]`` to
                                                        ``u_slice1/fill_data[73]``
``u_slice3``              4         +224.1    -25.9     bank 1's ``beat1_select[1]`` to
                                                        ``u_slice3/fill_data[2]``
``u_slice2``              4         +225.2    -24.8     bank 1's ``beat0_select[0]`` to
                                                        ``u_slice2/fill_data[252]``
========================= ========= ========= ========= ============================================

By the estimate all 2,024 slice endpoints below +250 ps fail at 1.00 ns,
and 671 top endpoints: the 664 of the register groups, 5 of the 26 behind
``result_ready``, ``frag_valid[3]`` to the ``frag_ready`` register and
``result_valid``. ``frag_end_valid`` keeps +2.9 ps, every output fragment
port at least +12.2 ps, and the other result outputs at least +28.1 ps
(``result_last``). The resets
and the crossings between the clocks, bounded by one core period, lose 250
ps too and keep at least +103.0 ps (``rst_n`` to the core synchroniser).
The ring domain keeps its 10 ns.

Worst paths
-----------

The slice's worst path runs through a chain of full adders in the resolve
unit, on RVT and LVT cells only (lines left out between them)::

     1.0  278.1 ^ u_resolve.picked[1][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   121.7  399.7 v u_resolve.picked[1][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   145.2  774.5 v _24821_/SN (FAx1_ASAP7_75t_R)
    78.2  852.7 ^ _24882_/CON (FAx1_ASAP7_75t_R)
    62.2 1437.1 v _24927_/Y (OA33x2_ASAP7_75t_R)
     0.0 1437.1 v u_resolve.effective[1][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     0.5 1478.6 ^ u_resolve.effective[1][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -35.0 1443.6   clock uncertainty
    31.5 1475.1   clock reconvergence pessimism
   -19.3 1455.8   library setup time
          18.7   slack (MET)

The top's worst path starts at ``result_ready``, whose delay counts from the
mean clock arrival at the port registers (605.5 ps here), and ends at the
enable of the collector's data gate::

     0.8  605.5 ^ u_collector.g_bank[1].g_entry[3].g_lane[3].value[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   625.0 1230.5 ^ input external delay
    27.7 1269.4 ^ rebuffer526/Y (BUFx6f_ASAP7_75t_L)
    37.1 1306.6 ^ max_length11218/Y (BUFx4f_ASAP7_75t_L)
    55.1 1361.6 ^ remap22700/Y (OA21x2_ASAP7_75t_R)
    36.3 1397.9 ^ max_length21159/Y (BUFx3_ASAP7_75t_L)
     2.3 1400.2 ^ u_collector.u_data_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
   -67.1 1493.7   library setup time
          93.5   slack (MET)

The worst result output is the core reset, which reaches ``result_valid``
from the synchroniser's clock pin (620.6 ps) at 1,024.0 ps through twelve
cells, seven of them buffers. The layer store's worst path (+110.0 ps)
decodes the resolve step into the enable of an SRAM macro's gate through
19 cells.

The grade's first slice synthesis
---------------------------------

The plan's Vt choice for the grade also rests on the grade's first slice
synthesis at 1.00 ns, which was not run for this record. Its logs, in
``build/trial1g/`` for LVT and RVT alone and in
``build/merlin_slice_1ghz/synth/`` with SLVT as well, give these figures on
the synthesis's estimate of the layout:

================ ======== ============ ================ ======== =================================
cells            cells    area um2     clock of 1.00 ns SLVT     latest path
================ ======== ============ ================ ======== =================================
LVT, RVT         19,226   2,902.7      missed by 10 ps  0        ``u_resolve.transmit[1]`` to
                                                                 itself
LVT, RVT, SLVT   18,153   2,773.8      met, 1 ps spare  2,429    ``u_resolve.layer_color[0][8]``
                                                        (13.4%)  to ``u_resolve.color[12]``
================ ======== ============ ================ ======== =================================

The grade's slice outline, frozen from the second netlist by the floorplan
script, is 87.858 x 58.590 um at 55.9% utilization (the 800 MHz slice:
87.102 x 58.050 um).

Selftest
--------

``make selftest-slack-histogram`` reads a good list of eight endpoints,
which must pass with 5 below +250 ps, and then four bad lists, each of
which must end with status 1 or 2. All four ended with status 2:

====================== ===================================================
list                   message
====================== ===================================================
``empty.txt``          names no level
``unparsed.txt``       cannot read line 7 (an endpoint without a slack)
``truncated.txt``      has no end line, so the list may be cut short
``no_endpoints.txt``   holds no endpoint
====================== ===================================================

The selftest was also run with every bad list replaced by the good one, and
failed at the first of them, as it should.

Not checked
-----------

* The 1.00 ns figures are estimates from the 800 MHz paths. The grade's own
  constraints were not timed on this layout, and the grade's synthesis,
  tree and repairs will change the paths.
* The top's slice pins are timed against the 800 MHz slice's view, which the
  grade's slice will replace.
* Hold, the shift mode and the corners TT and FF were not timed.
* The release 1.2 top (``build/eco/final``) was not timed. Its worst path is
  the same ``result_ready`` path, +93.9 ps at sign-off against +94.8 ps for
  release 1.1 (run record "Release 1.2 ECO").
* The sign-off command was not run.
