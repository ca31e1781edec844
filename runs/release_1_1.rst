Release 1.1
===========

Two whole runs of the sign-off command judged the release, on the scripts of
commit d0f82c9 and its successors up to b6e7a7d, which add the four-state
reset check's tie cell models, documents and ``runs/signoff.csv``.

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout, built the package, ran the sign-off command on the slice and then
the block, compared the package's constraints with sign-off and ran the own
checks. Both levels gave SIGNOFF PASS::

    SIGNOFF PASS merlin_slice: 29 passed; not applicable: frozen, macros,
    antenna, levels, record
    SIGNOFF PASS merlin_oit: 31 passed; not applicable: frozen, antenna,
    record

Of the own checks, the four-state reset check could not judge its RTL view,
because its list of cell models lacked the revision field's tie cells::

    rtl/merlin_revision.sv:13: error: no module, interface, program or
    primitive is named TIEHIx1_ASAP7_75t_R
    xcheck: FAIL, a view could not be judged

Commit 36576fc adds the two models to that list, and the check then passed
on both views. Every other own check passed.

The release run started from an empty checkout of commit b6e7a7d. ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from RTL to GDS and
the package in 7 minutes, and ran the sign-off command at the release bars
on both levels (38 minutes), the port slack comparison and the own checks::

    HANDOFF PASS: 30 views read
    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros,
    antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna
    HANDOFF TIMING PASS: 182 port group slacks within 20.0 ps of sign-off
    spare_check: merlin_slice: PASS
    spare_check: merlin_oit: PASS
    MASKS PASS: 4 files match views/masks.sha256

.. image:: merlin_oit_routed.png
   :width: 480

.. image:: merlin_slice_routed.png
   :width: 320

Excerpts of the block's report (the slice's groups read the same)::

    PASS  rebuilt      14 of 14 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.094761 ns, result_ready to u_collector.u_data_gate.u_icg/ENA
          hold/func/FF 0.011538 ns
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/core_clk 0.017441 ns (at most 0.0625)
    PASS  ir           2 of 2 items passed
          drop/VDD 1.5956 % (at most 2), 11.2 mV at clkbuf_leaf_7__10275_ (7.56, 146.07)
          drop/VSS 1.7237 % (at most 2), 12.1 mV at hold23114 (9.045, 155.52)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  structure    6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       26 of 26 items passed

The own checks printed ``vt_share: PASS``, ``gated_share: PASS`` (20 spare
flops in the slice and 42 in the top left out of the share), ``xcheck:
PASS``, ``scan: PASS, all 40 chains shift cleanly`` (the spare flops listed
apart, no used flop off a chain), ``flat: PASS``, ``clock_slew: PASS``,
``power_ratio: PASS``, both spare checks and the mask check, with the same
figures as the recorded run.

Figures
-------

Each figure is the release run's. The column "1.0" gives release 1.0's
(commit f0d12cb).

=================================== ==================== ==================== ========
figure                              1.0                  1.1                  limit
=================================== ==================== ==================== ========
setup slack, SS: slice / top / flat +38.8 / +87.1 /      +34.0 / +94.8 /      0
                                    +27.8 ps             +18.7 ps
hold slack, FF: slice / top / flat  +10.3 / +11.7 /      +9.7 / +11.5 /       0
                                    +10.5 ps             +11.0 ps
skew at the top's port registers    35.2 ps              19.9 ps              62.5 ps
clock slew, every tree pin, SS      49.9 / 57.0 / 57.0   47.8 / 43.8 / 47.8   60 ps
(slice / top / flat)                ps                   ps
IR drop VDD, slice / top            0.123% / 1.377%      0.153% / 1.596%      0.4 / 2%
IR drop VSS, slice / top            0.144% / 1.460%      0.159% / 1.724%      0.4 / 2%
both levels at 1.25 times full      1.876% / 2.006%      2.186% / 2.354%      3%
load, VDD / VSS
slices' power in the top's drop     3.315 mW (own run)   3.413 mW (busiest)
idle / quarter load, share of full  6.0% / 31.0%         6.3% / 31.2%         15 / 40%
flops behind gates, slice / top     94.1% / 93.4%        94.1% / 93.4%        90%
tile resolve                        253 cycles           253 cycles           256
spare reach, slice / top            none                 12.6 / 28.2 um       15 / 30
spare cells, slice / top            0 / 0                240 / 512
top global route, tracks over       160                  129                  0 (goal)
top standard-cell area              7,394 um2            7,551 um2
mutants caught, slice / top (all)   93.3% / 93.3%        93.3% / 93.3%        85%
=================================== ==================== ==================== ========

The IR drops are measured at full load, and their sum at 1.25 times full
load is scaled, since static drop is linear in the current.

The top's first global route was 129 tracks over, in the same bands above
and below the banks as release 1.0's (``make picture-congestion-top``, usage
of 70% of capacity and more):

.. image:: top_congestion_1_1.png
   :width: 480

Cause of the figures that fell
------------------------------

The slice's setup and hold slack and the flat setup slack fell with the
slice's new placement and tree: its spare groups are fixed on the rows
before legalisation, and its 11 largest clock gates are ICGx2. The worst
path of the slice alone and of the flat block runs in the resolve unit
(``picked`` to ``effective``, in slice 1 in the flat block).
The drops rose because the top now counts each slice at the busiest slice's
power, 3.6% above the slice's own run, and because the top's own cells draw
10.85 mW at full load (release 1.0: 10.22 mW), mostly clock power of trees
built to 45 ps and of the larger gates. The same clock power raised the idle
and quarter-load shares. These causes come from the runs' reports; no build
was made to separate them.

Not checked
-----------

The SRAMs are judged from their typical-only view. The spare check reads
the final DEF, not the GDS. The hand-off constraints were compared with
sign-off at SS and FF only, since there are none for TT.
