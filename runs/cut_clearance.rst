Cut clearance at the slice pins
===============================

The final GDS of the low-power top of commit 8cf27dd breaks the kit's V5
spacing rule (V5.S.1-2-3, 33 nm) at two places, and sign-off passed it.
This record gives the check that now measures the spacing of every cut
over the whole die, the cause of the two pairs, the stage that clears
them, and the runs. Its figures come from the build in the working
checkout, started from an empty build folder at commit 8cf27dd and then
carried through the commits c29b50e and 5c5f50e, and from the release run
of commit 5c5f50e from an empty checkout (Runs).

.. image:: cut_clearance_before_lp.png
   :width: 480

.. image:: cut_clearance_after_lp.png
   :width: 480

A window of 0.9 by 0.6 um of the top at slice 0's ``evict_data[139]`` pin,
before the cut stage (above) and after it (below): M5 green, M6 brown, V5
red, and the slice's lower edge as the black line (y = 196.096 um). Before,
the top's V5 on the pin (just above the line) sits 32 nm below the slice's
own V5 on the same M5 track; after, the top's M5 runs down off the pin and
no top V5 is near it. The lower picture is ``make picture-cuts-top-lp``
(``flow/cut_picture.py``) on the final GDS; the upper one is the same
script on the trim stage's DEF streamed by ``flow/gds.py`` as the final
GDS is, whose routes are those of the top before the fix.

The check
---------

``scripts/cut_spacing.py`` reads a GDS, flattens each cut layer of the
routing from the top cell down, merges touching shapes and measures every
pair of shapes by their Euclidean distance, so that an end-to-end gap
between two short edges is measured as a side or corner gap is. Its bars
are the kit's spacing rules as the flow's layout deck states them: 33 nm on
V4 and V5, 45 nm on V6 and V7, 57 nm on V8 and V9; on V2 and V3 18 nm
where the cuts face each other and 23 nm corner to corner. A shape made of
cuts that overlap in part is a miss of its own. ``make check-cuts`` runs it
on the final slice and top of a configuration, and is one of the own
checks of each: ``own-checks``, ``eco-own-checks``, ``own-checks-1ghz`` and
``own-checks-lp``. ``make selftest-cuts`` builds five small GDS cases
(``tests/cases/cuts/make_cases.py``): the good one, with every pair at its
bar or just over, passes, and each bad one fails its one rule (a block
turned by 180 degrees with its V5 32 nm across the short edges from a top
V5, V2 facing at 17 nm, V4 corner to corner at 30 nm, two V6 cuts
overlapping); it is a CI step.

On the final GDS of commit 8cf27dd's low-power top it fails on two V5
pairs::

    CUTS merlin_oit.gds V5: 85339 cuts, 2 pairs under 33 nm
    CUTS MISS merlin_oit.gds V5.space 32.0 nm at (67.839, 196.144) um: horizontal edges facing over 24 nm, rule 33 nm
    CUTS MISS merlin_oit.gds V5.space 32.0 nm at (310.863, 64.048) um: horizontal edges facing over 24 nm, rule 33 nm

Every other layout of the project measures clean in the same build: the
800 MHz slice and top (release 1.1), release 1.2's top, the 1 GHz slice
and top, and the low-power slice, on all of V2 to V9.

Sign-off's ``drc`` check runs the flow's layout deck on a sample of the
die's 10 um windows (206 of 1,026 on this top), and passed this top in the
release run of commit f879747, so neither pair was counted in its sample. The deck
itself, run on 10 by 10 um clips of the trim stage's routes around the two
places (streamed as above), reports ``V5.S.1-2-3`` at both. No other run
of the deck over the whole die was made.

Cause
-----

Both places are at ``evict_data[139]``, an M5 pin on the slice's lower
edge (24 by 84 nm), on slice 0 (placed N, the pin at the slice's bottom)
and slice 7 (placed S, the pin at its top). The build's slice reaches the
pin from inside by a V5 of its own on the M6 track 80 nm from its edge.
The slice as the top's database holds it (its abstract) carries
obstructions on M1 to M6 but no cut shapes, and leaves the M6 track 16 nm
from the edge free for the top. The top's router dropped its own V5 onto
the pin on that free track, 32 nm from the slice's V5 across the two cuts'
24 nm edges, where the rule asks 33 nm. On slice 7 the top's V5 is release
1.2's own route, kept by the recovery: the 800 MHz slice reaches the same
pin by a V4 down to M4 instead, so release 1.2's top is clean. On slice 0
the recovery routed the net anew.

The stage
---------

A new stage after the trim, ``08_cuts`` (``flow/cut_clear.tcl``, ``make
cuts-top-lp``), and the finish now starts from it:

* ``flow/slice_cuts.py`` lists the slice's V4 and V5 cuts within 0.2 um of
  its outline from the slice's final GDS: 246 V4 and 24 V5 cuts.
* The stage places them on the eight slices by each one's orientation
  (2,160 cuts), decodes every V4 and V5 cut of the top's signal routes and
  measures each pair against the rule (``CUT_RULES``, V4 and V5 at 33 nm,
  in the build top's settings).
* Where a pair is too close, every slice cut goes in as a blockage on its
  layer, grown by the rule, the nets with a close cut lose their routes and
  are routed again, the blockages come out, and the pairs are measured
  again. The lists before and after are in the stage's reports
  (``08_cuts_before.tsv``, ``08_cuts_after.tsv``).

::

    cuts: 270 cuts of merlin_slice near its outline, 2160 on its instances
    cuts: before, 2 cuts of 2 nets closer than the rule to a cut of merlin_slice
    cuts: _06849_ V5 32.0 nm from a cut of u_slice0
    cuts: _09033_ V5 32.0 nm from a cut of u_slice7
    cuts: 2160 blockages, 2 nets to route
    cuts: after, 0 cuts closer than the rule to a cut of merlin_slice

The detailed router closed with no violation and changed the routes of 5
of the top's 46,740 nets, read by comparing the NETS sections of the trim
stage's DEF and this stage's: the two ``evict_data[139]`` nets, and
``evict_data[37]`` of slices 1, 3 and 6, which it moved as it repaired.
The stage takes 13 seconds.

A trial of the stage with the blockages the size of the cuts, not grown,
also left no pair under the rule, and changed the routes of 7 nets (the
two, and five nets near slice 7's pin); the build keeps the grown
blockages, which hold the spacing by themselves.

Figures
-------

Before: the release run of commit f879747 (run record "Functional port
trim"), whose sources equal commit 8cf27dd's, and for the two cut rows the
build of commit 8cf27dd in the working checkout. After: the release run of
commit 5c5f50e.

=================================== ================== ==================
figure                              before             after
=================================== ================== ==================
V5 pairs under 33 nm (whole die)    2                  0
cuts of V2 to V9 under their bars   2                  0
top setup at SS, sign-off           +35.9 ps           +35.9 ps
top hold at FF, sign-off            +12.1 ps           +12.1 ps
top power, sign-off                 72.557 mW          72.557 mW
top wire length, sign-off           940,892 um         940,893 um
standard-cell power, full load      33.760 mW          33.760 mW
idle, quarter load                  2.397, 10.769 mW   2.397, 10.769 mW
clock arrival at port registers     within 2.38 ps     within 1.69 ps
functional entries over 5 ps        55                 56
worst functional arc, SS            5.18 ps            5.18 ps
``ring_in_data[12]`` capacitance    +10.59%            +10.59%
scan setup side, least slack        263.07 ps          262.38 ps
=================================== ================== ==================

The published budgets of the slow corner follow the clock arrival at the
port registers, which moved from 520.71 / 604.96 ps to 520.02 / 605.65 ps
(early / late) at SS, so the committed views of the top changed (commit
5c5f50e).

Runs
----

In the working checkout, on the build started from an empty folder at
commit 8cf27dd: the cut spacing check on every final GDS (above); the
deck on the two clips; the cut stage and the levels after it; the whole
sign-off run of ``merlin_slice_lp`` and of ``merlin_oit_lp`` with
``--record``. The slice passed (29 checks). The top passed every check but
``rebuilt``, which compared the committed views before their renewal in
commit 5c5f50e, and its record moved ``setup_slack_ns`` by 1 fs and
``wire_length_um`` by 1 um.

The release run of commit 5c5f50e, from a fresh clone with an empty build
folder:

* Build: every level of the 800 MHz and 1 GHz grades and of the low-power
  build, release 1.2's metal change and the three packages, in 14 minutes
  with three jobs.
* ``check-masks`` 6 of 6, ``check-masks-1ghz`` 4 of 4 and
  ``check-masks-lp`` 4 of 4 files match.
* ``check-cuts`` passes on all four configurations' final GDS files:

  ::

      CUTS merlin_oit.gds V5: 94298 cuts, 0 pairs under 33 nm     (800 MHz, release 1.1)
      CUTS merlin_oit.gds V5: 94284 cuts, 0 pairs under 33 nm     (release 1.2)
      CUTS merlin_oit.gds V5: 97119 cuts, 0 pairs under 33 nm     (1 GHz)
      CUTS merlin_oit.gds V5: 85341 cuts, 0 pairs under 33 nm     (low-power build)

* SIGNOFF PASS ``merlin_slice_lp`` (30 checks) and ``merlin_oit_lp``
  (32) at the release bars. Excerpts of the top's report::

      pass setup/func/SS: 0.035877 ns (at least 0), u_distributor.work_pending[2]$_SDFF_PP0_/QN to u_distributor.g_slice[4].u_gate.u_icg/ENA
      pass hold/func/FF: 0.012056 ns (at least 0), u_distributor.g_port[1].depth[1]$_DFF_P_/QN to u_distributor.g_port[1].depth[4]$_DFF_P_/SI
      pass drop/VDD: 1.6173 % (at most 2), 11.3 mV at clkbuf_leaf_1__10287_ (7.722, 140.67)
      pass drop/VSS: 1.7171 % (at most 2), 12 mV at clkbuf_leaf_2__10287_ (6.372, 145.8)
      pass deck: ran 258 rules; markers in build/signoff/merlin_oit_lp/drc/violations.txt
        note: the deck ran on 206 of the die's 1026 windows; --seed draws others
      pass power_mw: 72.557, recorded as 72.557 (within 1.45)

* ``own-checks-lp``: every check passes but ``check-dropin``, as before.
  ``check-cuts`` passes; flat setup +16.8 ps at SS and hold +11.6 ps at
  FF; clock slew at SS 53.3 ps in the slice, 47.8 ps in the top, 38.0 ps
  at the root gates; hand-off timing 182 of 182 port groups within 20 ps,
  the widest 11.9 ps; power 33.760 mW against the target 33.982 mW.

  ::

      DROPIN ARRIVAL PASS: 0 arrivals beyond 5.0 ps
      DROPIN LIBERTY FUNCTIONAL FAIL: 56 table entries or arcs beyond 5.0 ps, 3 input capacitances beyond 10%, 287475 compared
      DROPIN LIBERTY SCAN SETUP PASS: 0 of 320 port slacks at SS and FF in func and shift not positive, worst +262.38 ps, 0 arcs or pins missing
      DROPIN ABSTRACT PASS: 0 differences

  All 56 entries are ``frag_pixel[0]``'s hold at SS, 56 of its 64 (55
  before), counted port by port with the check's own table comparison in
  a one-off script that is not kept.

* ``signoff run signoff/merlin_oit_lp.toml --only drc --seed 32``, another
  draw of windows on the same top: the ``drc`` check passes (206 of 1,026
  windows, SIGNOFF PARTIAL as every ``--only`` run is).

Not run again: the sign-off command on the 800 MHz and 1 GHz
configurations and release 1.2, and their other own checks; their
layouts match their checksums.

Open
----

* The slice's abstract still carries no cut shapes. The stage covers the
  low-power top, and V4 and V5 within 0.2 um of the slice's outline; the
  800 MHz and 1 GHz tops have no such stage and measure clean, and the
  low-power build's earlier attempts (``LP_ATTEMPT`` 1 to 3) route without
  it.
* The cut spacing check does not read V0 and V1, which lie within the
  cells, nor the metal: on V2 and V3 a corner pair between 23 and 30 nm
  whose metal has no end cap breaks the kit's rule and is not found.
* Sign-off's layout deck still reads a sample of windows; the other rules
  of the deck were not run over the whole die.
* The functional port miss of the build stands, now on 56 entries.
