1 GHz grade top floorplan
=========================

The grade's top was placed anew (plan, Release 1.3: a 1 GHz speed grade),
with the aim of reaching detailed routing with no global-route overflow.
The maps are drawn by ``make picture-congestion-top-1ghz`` from the global
route after repair (usage of 70% of capacity and more, all layers).

Before: the 800 MHz arrangement
-------------------------------

Built on the grade's first slice with the 800 MHz floorplan options (each
bank centred on the boundary between its two columns, 12 um channels
between the pin edges of a pair, 20 um of rows below the macros and 28 um
above), the grade's top overflowed by 414 tracks on the first pass and 776
after repair, and its setup slack after repair was -4.7 ps at SS.

.. image:: grade_congestion_before.png
   :width: 480

All of it was on the horizontal layers (M2 188, M4 173, M6 52 gcell edges),
in the bands above and below each bank and in the channels. The slice's
fill and evict pins span 65 um of its 88 um spine edge (fill 11.8 to
42.5 um, evict 45.7 to 76.3 um, slice axes), so every bit of the 512-bit
bus of each slice reaches its bank's channels through the band in front of
it. With the pairs 4 um apart at the centre of the bank, the bank's logic
and the buses of all four slices met in a band of 95 um width.

Fix
---

Each macro pair now sits under the column of slices that one half of the
bank serves (``pairs_under_columns``), with 20 um between its pin edges and
28 um of rows above and below the macros (``TOP_FLOORPLAN`` in the grade's
settings). Each slice's bus then drops into the channel beneath it for the
pair of its own column, and only the bits for the other pair run along the
band. The gap of 40 um between the pairs of a bank takes the bank's logic.
The spine grows from 132 to 140 um and the die to 381.618 x 269.460 um.

.. image:: grade_congestion_after.png
   :width: 480

``make bus-crossings-1ghz`` counts the slice bus pins that lie over a
macro, whose wires cannot drop straight on M1 to M4 and must turn in the
band first. The new arrangement puts more of them over macros, 2,226 of
4,096 against 1,238 in the 800 MHz floorplan, and still overflows far less,
because the turn happens within 28 um of rows, next to the channel that
takes the wire. The script stops on a LEF without the slice (seen with the
SRAM's LEF, exit 1).

======================================= =============== ===============
figure                                  800 MHz layout  grade layout
======================================= =============== ===============
global route, tracks over, first pass   414             22
the same after repair                   776             33
gcell edges over, M2 / M4 / M6          188 / 173 / 52  3 / 1 / 18
setup slack after repair, flow, SS      -4.7 ps         +33.4 ps
routed setup and hold slack, flow       not routed      +52.2 / +11.3 ps
router violations                       not routed      0
routed wire length, vias                not routed      971,008 um,
                                                        594,233
======================================= =============== ===============

The grade layout column is the final build of the grade (stronger grid and
the slice with denser M5 straps). Its overflow sits in single tracks on 33
gcell edges, all with free tracks under the router's adjustments, near the
top of the gap between the pairs of bank 0 and in the band below bank 1,
where the collector lies.

Attempts
--------

Each row is one build from the outline to global route, on the grade's
first slice and the 800 MHz grid, judged there (tracks over on the first
pass and after repair, setup slack of the flow after repair):

================================================= ======= ======= ========
floorplan                                         first   repair  setup ps
================================================= ======= ======= ========
800 MHz arrangement                               414     776     -4.7
centred banks, 20 um channels                     82      68      +15.3
centred banks, bands 28 / 36 um                   139     156     +5.2
centred banks, 20 um channels, bands 24 / 32 um   80      397     +23.4
centred banks, 28 um channels                     60      184     -63.3
pairs under columns, 20 um channels               42      41      +30.8
pairs under columns, 24 um channels               49      379     +25.3
pairs under columns, 28 um channels               42      426     +17.9
pairs under columns, 36 um channels               56      139     +41.7
pairs under columns, 20 um, bands 24 / 32 um      29      21      +18.9
pairs under columns, 20 um, bands 28 / 28 um      22      24      +25.8
pairs under columns, 20 um, bands 28 / 32 um      31      25      +24.5
pairs under columns, 20 um, bands 32 / 32 um      32      30      +11.1
pairs under columns, 16 um, bands 28 / 28 um      25      30      +21.2
chosen, placement density 0.35 (0.45)             30      30      +21.3
chosen, placement density 0.30                    21      7       +15.9
chosen, placement seed 2                          21      59      +25.5
chosen, die edges of 16 um (6)                    26      22      +33.0
chosen, 16 um edges, seed 2                       45      22      +25.8
chosen, 16 um edges, density 0.30                 28      28      +26.2
chosen, 16 um edges, padding of 1 site on the     45      95      +38.8
layer store and collector cells
chosen, pairs 10 um in toward the bank centre     48      171     +18.8
================================================= ======= ======= ========

Wider channels than 20 um left the overflow alone and let the repair's
buffers pile into the bands. Taller bands beyond 28 um, lower placement
density, wider die edges and cell padding each moved the count within the
20 to 60 tracks that the placement seed alone moves it by. The scratch
builds of this table are not kept, and their settings (density, seed,
padding, edges) are not in the committed flow.

Not reached
-----------

The goal of no overflow at the start of detailed routing is not met: the
final build leaves 33 tracks over after repair, after three kinds of
attempt (the macro arrangement and channels, the bands and die edges, the
placement density, seed and padding). Detailed routing closes with no
violation. The item stays open in the README, with this figure and its
cause, since no check of the sign-off command measures it: the bank logic and the collector in the bands
in front of the write pins of bank 0 and the read pins of bank 1, which no
setting of the placement spread.
