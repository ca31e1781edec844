Top congestion
==============

The signed-off top reached detailed routing with its global route over the
capacity that the router plans with: 149 tracks on the first pass, and 2,511
after the repair buffers were routed in. The maps below show the global
route after repair, as ``make picture-congestion-top`` draws it (usage of
70% of capacity and more, all layers, with the tracks that slices and macros
block themselves left out).

.. image:: top_congestion_before.png
   :width: 480

Cause
-----

The overflow lay in the band above each bank, between the slice edge and the
tops of the macros, and around the two channels of the bank. At the centre of
bank 0 (x = 96 um) the guides of the band hold 1,047 nets on M2, M4 and M6.
Two thirds of them are the fill and evict buses of slices 0 and 1 with the
bank logic that drives them, and a fifth is the fragment trunk from the
distributor to the slices east of the bank. The bus share came from the
macro pairing. Each channel faced one
access pair (macros 0 and 1, then 2 and 3), that is both halves of one beat,
so every bit of a slice's evict bus had to reach the write pins in both
channels and every fill bit came from both. All 512 bus bits of each slice
therefore crossed the bank, and the evict multiplexers that the placer put
into the band pulled the south slices' evict buses up into it too.

Fix
---

Macros 0 and 2 now face the west channel of each bank and macros 1 and 3 the
east one, so that each channel holds the same half of both beats (commit
"Face each bank channel with the macros that hold one half of both beats").
Bit i of the buses needs one channel, and only the half that belongs to the
far channel crosses the bank. The same cut now holds 945 nets. The macro positions, orientations and outline
are unchanged. The floorplan check now holds the pairing and fails the
signed-off floorplan on it. The pins of both levels are assigned by
``flow/pins.py``, whose floorplans of both levels are byte for byte equal
to the signed-off ones (``cmp`` of ``01_floorplan.def``).

.. image:: top_congestion_after.png
   :width: 480

::

    before  [INFO GRT-9010] 145 gcell edges exceed the adjusted capacity by 149 tracks
            [INFO GRT-9010] 2464 gcell edges exceed the adjusted capacity by 2511 tracks
    after   [INFO GRT-9010] 76 gcell edges exceed the adjusted capacity by 77 tracks
            [INFO GRT-9010] 162 gcell edges exceed the adjusted capacity by 163 tracks

================================== ============== ===============
figure                             before         after
================================== ============== ===============
global route, tracks over          149            77
the same after repair              2,511          163
placement estimate, tracks over    195            100
routed wire length, vias           961,239 um,    914,412 um,
                                   638,134        578,886
router violations                  0              0
standard-cell area                 7,657 um2      7,288 um2
setup slack, func SS               +99.6 ps       +54.4 ps
hold slack, func FF                +11.1 ps       +11.2 ps
static IR drop, full load          1.886%         1.816%
================================== ============== ===============

The top was rebuilt from its floorplan to its views (``make finish-top
views-top``, signed-off slice kept) and judged by ``signoff run
signoff/merlin_oit.toml --only slack,electrical,routing`` and ``--only ir``,
all passing. The whole sign-off was not run again.

The layout is chaotic in the placement seed, so the same rebuild ran with
two more seeds (figures from the flow's own reports, before and after):

====== ================== ================== ======================
seed   over, first pass   over, after repair setup at final, flow
====== ================== ================== ======================
1      149 / 77           2,511 / 163        +91.2 / +60.7 ps
2      236 / 86           487 / 281          +28.8 / +77.3 ps
3      155 / 131          949 / 126          +76.8 / +90.5 ps
====== ================== ================== ======================

The setup slack of seed 1 sits on input-port paths (``result_ready`` to the
collector's beat count, ``frag_end_valid`` to the distributor's port
register), whose slack moves by 60 ps between seeds with either floorplan.
It is lower than the signed-off figure but is not worse on average.

Not reached
-----------

The global route still overflows, so the goal of zero is not met. What is
left sits at the north-west corner of each bank's east channel, on M6 over
the top of macro 1 and on M4 where the M5 straps of the grid drop their vias
to the rails. These were tried on top of the fix and left out, since none
came near zero on all three seeds:

* bands of 16 and 32 um below and above the macros, and a spine 16 um
  taller from 3 um slice channels and edges (44 and 78 tracks over)
* channels of 14 to 20 um in each bank, a macro halo of 1 um, and the macros
  flipped so that their read pins face north
* soft placement blockages over the bands and over the channel mouths
* the west pin block moved south, north or centred on the spine
* a lower M2 adjustment of the router (0.25: 19 and 18 tracks over), lower
  M4 and M6 adjustments (no change), and more rounds of the router, which
  stops once every overflowed edge still has free tracks

In the release build
--------------------

The figures above come from a top rebuilt on its own, with the signed-off
slice and the other scripts as they were. Built together with every other
change of this release (the clock transition limit in the constraints, the
re-laid slice, the centred bump array and the shared stage preamble), the
same pairing left 133 tracks over on the first pass, and the sign-off
command's ``slack`` check read:

================================== ===============
figure                             pairing by beat half
================================== ===============
global route, tracks over          133
setup slack, func SS               +37.6 ps
hold slack, func FF                +7.8 ps
================================== ===============

The gain in overflow did not hold across builds, and the loss of 62 ps of
setup and 3.3 ps of hold margin did, so the floorplan returns to the access
pairs (commit "Return the bank channels to their access pairs"). The release
keeps the overflow as an open item, with the cause named above.
