Release 1.0
===========

Two whole runs of the sign-off command judged the release, on the scripts of
commit ef1bf06 and its successors up to f0d12cb, which change only documents
and ``runs/signoff.csv``.

The recorded run built both levels and the hand-off package (``make
handoff``), renewed the committed views (``make views``, which found them
equal), and ran ``signoff run signoff/NAME.toml --record`` on the slice and
then the block, followed by ``make own-checks``. Both gave SIGNOFF PASS::

    SIGNOFF PASS merlin_slice: 29 passed; not applicable: frozen, macros,
    antenna, levels, record

The release run started from an empty checkout of commit 7951b09: ``make
handoff`` rebuilt both levels from RTL to GDS and the package in 8 minutes.
The checkout was then brought to commit f0d12cb, which adds the recorded
figures, and ``make signoff SIGNOFF_FLAGS=--release`` found every view built
and ran the sign-off command at the release bars on both levels and the own
checks::

    SIGNOFF PASS merlin_slice: 30 passed; not applicable: frozen, macros,
    antenna, levels
    SIGNOFF PASS merlin_oit: 32 passed; not applicable: frozen, antenna

.. image:: merlin_oit_routed.png
   :width: 480

Excerpts of the block's report (the slice's groups read the same)::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.087088 ns, result_ready to u_collector.count[7]
          hold/func/FF 0.011731 ns
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 1.3773 % (at most 2), drop/VSS 1.4603 % (at most 2)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       26 of 26 items passed

The own checks printed ``vt_share: PASS``, ``gated_share: PASS``, ``xcheck:
PASS``, ``scan: PASS, all 40 chains shift cleanly``, ``flat: PASS``,
``clock_slew: PASS`` and ``power_ratio: PASS``, with the same figures as the
recorded run.

Figures
-------

Each figure is the release run's. The column "be09149" gives the figure
signed off at that commit, before the changes of this release.

=================================== ==================== ==================== ========
figure                              be09149              release              limit
=================================== ==================== ==================== ========
setup slack, SS: slice / top / flat +36.9 / +99.6 /      +38.8 / +87.1 /      0
                                    +24.5 ps             +27.8 ps
hold slack, FF: slice / top / flat  +10.5 / +11.1 /      +10.3 / +11.7 /      0
                                    +10.8 ps             +10.5 ps
skew at the top's port registers    19.2 ps              35.2 ps              62.5 ps
clock slew, every tree pin, SS      not measured         49.9 / 57.0 / 57.0   60 ps
(slice / top / flat)                                     ps
IR drop VDD, slice / top            0.142% / 1.541%      0.123% / 1.377%      0.4 / 2%
IR drop VSS, slice / top            0.148% / 1.886%      0.144% / 1.460%      0.4 / 2%
both levels at 1.25 times full      2.104% / 2.543%      1.876% / 2.006%      3%
load, VDD / VSS
idle / quarter load, share of full  6.1% / 31.1%         6.0% / 31.0%         15 / 40%
flops behind gates, slice / top     94.1% / 93.4%        94.1% / 93.4%        90%
tile resolve                        253 cycles           253 cycles           256
top global route, tracks over       149                  160                  0 (goal)
top standard-cell area              7,657 um2            7,394 um2
mutants caught, slice / top (all)   90% / 93.3%          93.3% / 93.3%        85%
=================================== ==================== ==================== ========

The IR drops are measured at full load, and their sum at 1.25 times full
load is scaled, since static drop is linear in the current. Drop of VDD and
VSS is read per net by the sign-off command's ``ir`` check.

What changed and why
--------------------

The drops fell with the bump array centred on the block (run record "Bump
array centred"). The slice was laid out again with the 60 ps clock
transition line in its constraints, its only changed layout input (the
stage preamble and the Python pin assignment give byte-identical results,
and its netlist is the same), and its hold slack at FF fell by 0.2 ps. The
top's tree was balanced against that slice's views, its port-register skew
rose from 19 to 35 ps, and its worst setup path is now the input
``result_ready``, whose budget counts from the mean clock arrival: setup
fell by 12.5 ps and flat hold by 0.3 ps. Every other figure is equal or
better. The top's global route is still over the router's planned capacity
where the slices' buses cross the banks (run record "Top congestion"):

.. image:: top_congestion_release.png
   :width: 480

Not run
-------

The protocol models (``make model``) were not run again for this release,
since the fill and evict protocol did not change. The ECO stage was not part
of the release build, since both levels pass without it.
