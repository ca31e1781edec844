Merlin-OIT plan
===============

Merlin-OIT sorts the transparent fragments of one 32 x 16 pixel screen tile by
depth, keeps the eight nearest layers of every pixel and, when the tile ends,
composites each pixel front to back into an RGBA8 result. It is built in ASAP7
for 800 MHz, and from release 1.3 in a second grade for 1 GHz, as eight
identical hardened slices (``merlin_slice``, instances ``u_slice0`` to
``u_slice7``) in two rows beside a spine that belongs to the top
(``merlin_oit``). The spine holds the layer store and the units that all
slices share. What you see at the ports and registers is defined in the
interface specification (Merlin-OIT interface), which this plan does not
repeat and which rules if the two ever disagree.

Data flow
---------

Fragments enter the west edge on four lanes. The distributor registers them,
drops those with coverage 0, steers each to the slice that owns its pixel and
sends every slice at most one fragment a cycle. Each slice keeps three pixel
arrays in flops and inserts a fragment into its pixel's array in one cycle.
Arrays that do not fit are evicted to the layer store and fetched back on the
next miss. When the tile ends, every slice drains, and the layer store and
the slices composite all 512 pixels in a fixed schedule. The collector packs
the results into 128-bit beats, one 2x2 quad a beat, which leave the east
edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - level
     - job
   * - ``oit_distributor``
     - top
     - Registers the four lanes at the port, drops and counts coverage 0,
       queues each fragment for its slice, sends each slice one fragment a
       cycle under eight credits, and passes the end of tile behind the
       tile's last fragment for each slice.
   * - ``oit_layer_store``
     - top
     - Two bank controllers. Each has four ``merlin_sram`` macros (256 x 128
       bits), an arbiter over the fill and evict requests of its four slices,
       a map of the pixels it holds, and the resolve schedule.
   * - ``oit_result_collector``
     - top
     - Takes one pixel at a time from each slice and emits beats in quad
       order. It supplies zeros for slices that had no fragment.
   * - ``oit_ring_node``
     - top
     - The ring stop in the ring domain, the handshake into the core domain,
       and the registers of the interface specification, section Registers,
       in the core domain.
   * - ``oit_clock_reset``
     - top
     - Reset synchronisers, the reset registers toward the slices and the
       eight root clock gates.
   * - ``slice_window``
     - slice
     - Eight fragment entries. Issues the oldest fragment whose pixel is
       ready, keeping the order of each pixel's fragments.
   * - ``slice_array_cache``
     - slice
     - Three slots of eight layers (3 x 512 flops), their tags, states and
       LRU order, and the 64-bit touched map of the tile.
   * - ``slice_insert``
     - slice
     - The one-cycle sorted insert.
   * - ``slice_merge``
     - slice
     - The two-stage merge of the two farthest layers when a ninth arrives.
   * - ``slice_fill_evict``
     - slice
     - Miss requests, victim choice, fill beats into a slot and evict beats
       out of it.
   * - ``slice_resolve``
     - slice
     - Front-to-back compositing of ``RESOLVE_LAYERS`` layers a cycle.

Slice operation
---------------

Insert
~~~~~~

The window issues a fragment to a cached slot in cycle t. In cycle t+1 the
insert reads the slot, compares the fragment's depth against all eight
layers, shifts the farther layers back by one and writes the array. A
fragment to the same pixel may issue in t+1 and then sees the updated array
in t+2. The stalls are the ones given in this section (a busy slot, a slot
that is filling, a full window) and there is no other bypass. The slice
pipeline model checks these, so if you change them, change the model too.

The insert position is the number of valid layers that are nearer than the
fragment or at equal depth. A fragment therefore goes behind layers of equal
depth and in front of all empty layers. The depth order comes from the tile's
copy of ``CONFIG.greater_nearer``. The slice never sees coverage 0.

Merge
~~~~~

The window keeps each slot's layer count, including the insert in flight. When
it issues a fragment to a slot that already holds eight layers, it marks the
slot busy in that same issue cycle. The insert then writes the nearest seven
of the nine layers and passes the eighth and ninth to the merge unit. The
merge computes the effective values of both layers in t+2, applies the under
operator in t+3 and writes the merged layer into position 7 at the end of t+3,
which also clears busy. The next fragment to that pixel can issue in t+4.
Nothing issues to a busy slot, while other pixels keep inserting.

Slots and misses
~~~~~~~~~~~~~~~~

A pixel of the tile is either untouched (its touched bit is 0), cached in a
slot, or held in the layer store. Each slot is in one of these states:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - free
     - Holds no pixel. Every slot is free after reset and after the resolve.
   * - ready
     - Holds a pixel that can take an insert. It is dirty once any layer has
       been written since it was filled.
   * - busy
     - A merge is pending. Only the merge unit writes the slot.
   * - filling
     - A request is outstanding. The slot may still hold the victim until
       both evict beats have left, and takes the new pixel's beats after
       that (or empty layers, for an untouched pixel).

A fragment whose pixel is not cached is a miss. The miss takes a free slot if
there is one. Otherwise the victim is the least recently used slot that is
ready, has no insert in flight, has no fragment waiting for it in the window
and is not filling. If no slot qualifies, the miss waits and the window issues
other pixels. The slot's tag moves to the new pixel when the request is sent,
so later fragments for the victim miss in turn.

A slice has one request outstanding at a time. The request names the pixel,
the victim, whether the victim is dirty and whether the pixel must be read
from the bank, with the four combinations given in the interface
specification, section Slice ports. An untouched pixel whose victim is free or
clean is filled with empty layers inside the slice, without a request. The
next request leaves only after the credit of the previous one, so a fill of a
pixel never overtakes the evict of that pixel and a slice never has two beats
on one bus.

The bank controller serves each slice's requests in order and makes at most
one access a cycle to each macro pair, where macros 0 and 1 hold layers 0 to
3 and macros 2 and 3 hold layers 4 to 7. A request books its slots at the
arbiter in a fixed pattern: read of pair 0 in cycle 2, read of pair 1 in
cycle 3, and for a dirty victim the writes of pair 0 in cycle 6 and pair 1 in
cycle 7. Each bank also keeps one bit per address that is set by an evict
write and cleared when the resolve passes that pixel. The resolve reads only
the pixels whose bit is set.

Tile boundaries
~~~~~~~~~~~~~~~

The distributor passes the end of tile to each slice that received a fragment
in the tile, behind that slice's last fragment. Such a slice empties its
window, finishes its merges and its outstanding request, and then asserts
``status_drained``. Slices without a fragment stay gated through the drain
and the resolve.

When every slice with work has drained, both banks run the resolve schedule.
Each bank serves its four slices in turn, one pixel a cycle, and with
``RESOLVE_LAYERS`` of 2 or more each slice receives a resolve pulse for its
next pixel once in four cycles. A pixel held in the bank is read as two beats
that arrive with the pulse. The slice takes a cached pixel from its flops
(even if the bank also holds an older copy), a stored pixel from the beats,
and an untouched pixel as 0. It composites the pixel, sends the result, and
clears the pixel's touched bit, tag and dirty bit. Both banks advance together
and only while the collector has room for every pixel already asked for.
Result back-pressure therefore stops the schedule and loses nothing.

The collector reserves room for a beat at the first pulse of its quad. The
beat then waits for the last of its four slices (3 cycles later), for that
slice's result latency (at most 12 cycles) and for the output register (2
cycles), so a beat entry is held for 17 cycles while a bank starts a new beat
every 4 cycles. The collector therefore needs room for at least 5 beats a bank
to keep the resolve at 256 cycles, and 6 are planned.

The distributor takes fragments of the next tile only after every slice with
work has pulsed ``status_resolved``. The configuration for the next tile is
captured with its first fragment or its end, as the interface specification
gives in section Registers.

Pixels and layers
-----------------

A tile is 32 x 16 pixels. Pixel (x, y) belongs to slice
``{y[0], x[1], x[0]}``, so an aligned 2x2 quad lands on four different slices
of one bank and any 4 x 2 block of pixels covers all eight slices. Slice bit
1 selects the bank (bank 0 serves slices 0, 1, 4 and 5). The exact local
index, bank address, layer format, arithmetic and depth order are in the
interface specification, sections Pixels and layers, Arithmetic and Depth
order. The Python reference model in ``model/`` follows those sections one
function at a time.

Latency
-------

The fill latency runs from the cycle in which the window finds the miss (cycle
0) to the insert of the waiting fragment, and is met when the bank is
otherwise idle. Every crossing between a slice and the spine has a register on
both sides and one cycle of wire.

===== ================================== =========================================
cycle fill                               evict of a dirty victim
===== ================================== =========================================
0     miss found, victim chosen, request
      registered at the slice port
1     request crosses to the bank
2     arbitration, pair 0 takes the      grant registered at the bank
      address
3     pair 0 read, pair 1 takes the      grant crosses to the slice
      address
4     pair 1 read, beat 0 crosses to     slice reads layers 0 to 3 into its
      the slice                          evict register
5     beat 0 written into the slot       beat 0 crosses, slice reads layers 4 to 7
6     beat 1 written, the window issues  beat 0 written into pair 0, beat 1 crosses
      the waiting fragment
7     the waiting fragment inserts       beat 1 written into pair 1, credit
                                         registered
===== ================================== =========================================

Each half of the victim leaves the slot one cycle before the fill overwrites
it. A dirty victim adds no cycle to the fill. A request of another slice,
an earlier booking of the same pair, or the resolve adds cycles, which the
testbench counts as contention.

Other latencies are these:

=================================== =========================================
path                                cycles
=================================== =========================================
insert                              1 (issue in t, array written at end of t+1)
merge                               2 after the insert, busy from issue to
                                    the end of t+3
fragment credit loop                4 in the west columns, 6 in the east
                                    columns, within the 8 credits
resolve, pulse to result at port    at most 12
ring access                         6 ``ring_clk`` cycles from the last
                                    request flit to the first response
                                    flit, at most 12
=================================== =========================================

Clocks
------

============ ============ ========== =========== ==============================
clock        port         ``func``   ``shift``   reaches
============ ============ ========== =========== ==============================
``core_clk`` ``clk``      1.25 ns    10 ns       the top and all slices
``ring_clk`` ``ring_clk`` 10 ns      10 ns       the ring side of
                                                 ``oit_ring_node`` only
============ ============ ========== =========== ==============================

The two clocks are asynchronous in both modes. Setup uncertainty is 35 ps and
hold uncertainty 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at SS
and FF.

The clock transition must stay within 60 ps at every pin of both clock
trees, at SS, TT and FF and in both modes. This covers the clock ports, the
buffers and inverters, both sides of every clock gate, the clock pins of the
slices and the macros, and the register clock pins. The constraints of both
levels state the limit with ``set_max_transition -clock_path``. The slice's
trees are built to it at SS, where the edges are slowest, and the top's to
45 ps, which keeps 10 ps of margin behind its wide bank and distributor
gates. Clock gates of more than 128 registers are ICGx2 at both levels,
since an ICGx1 drives its own tree's root buffer too slowly from some way
off.

``core_clk`` enters on the west edge and runs on a trunk down the spine. Each
slice's ``clk`` pin is driven by a root gate (``merlin_clock_gate``) in
the spine, next to the slice's clock pin. The top holds a root gate open in
each of these cases:

* while its registered copy of the slice's ``status_busy`` is high,
* from any cycle in which it sends the slice a fragment, an end of tile, a
  beat, a grant, a credit or a resolve pulse, until three cycles after it,
* while the core domain is in reset and until three cycles after the top's
  reset synchroniser releases,
* while ``scan_en`` is high.

The three cycles after a send cover the slice's input register, its
``status_busy`` register and the top's copy of it. The three cycles after
reset cover the reset registers between the top and the slice's flops. If the
gate closed earlier, the slice would keep its reset or its input with no edge
to act on it.

Inside a slice, each slot array, the window entries, the fill and evict
registers and the resolve datapath sit behind separate gates, enabled only
in cycles that write them. In the top, the distributor's lane and queue
registers, the bank registers, the collector's beat buffers and each macro
(inside ``merlin_sram``) are gated the same way. A domain's reset forces all
gates of that domain open, and ``scan_en`` drives the test enable of all
gates.

The root gates add their delay and the slice's insertion delay to each slice
port register. The top's tree must balance the top registers that
launch to or capture from slice ports against the slice's port registers,
taken through the root gate and the slice's insertion delay from the slice's
timing model. Registers elsewhere in the top are balanced among themselves.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronised in its domain (``merlin_reset_sync``) and all flip-flops reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.
The slices receive their reset through a register in the spine, a register
at the slice port and a register inside the slice that drives its reset
tree. What each reset clears and what you see at the ports is in
the interface specification, section Resets. Either reset may come alone, at
any time, and both clocks keep running during it.

A reset must last until each register it clears has taken at least one reset
edge, with all gates open, and until the handshake between the domains is
back at rest. The ring node reaches the core registers through a four-phase
handshake (request up, acknowledge up, request down, acknowledge down) through
``merlin_sync`` in each direction, with the register number and data held
until the acknowledge. A toggle handshake is not used, because a core reset
alone would clear the core's side of the toggle and make it repeat the last
access after the reset. When the ring node sees the core domain in reset, it
ends the access with status 1 and lowers its request. The longest chains,
counted from the edge of the reset, are these:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - chain
     - ``func``
     - ``shift``
   * - **core reset, core domain**
     -
     -
   * - core synchroniser asserts (its first edge can be missed)
     - 2 core cycles
     - 2 core cycles
   * - top units in reset, root gates forced open
     - 1 core cycle
     - 1 core cycle
   * - spine register, slice port register, slice reset register
     - 3 core cycles
     - 3 core cycles
   * - local gates forced open, one reset edge on every slice flop
     - 2 core cycles
     - 2 core cycles
   * - total
     - 10 ns
     - 80 ns
   * - **core reset, ring-to-core handshake**
     -
     -
   * - core synchroniser asserts
     - 2.5 ns
     - 20 ns
   * - ring node sees the core in reset
     - 3 ring cycles
     - 3 ring cycles
   * - ring node ends the access and lowers its request
     - 1 ring cycle
     - 1 ring cycle
   * - total, request low before the core leaves reset
     - 42.5 ns
     - 60 ns
   * - **ring reset**
     -
     -
   * - ring synchroniser asserts
     - 2 ring cycles
     - 2 ring cycles
   * - ring node request register clears
     - 1 ring cycle
     - 1 ring cycle
   * - core sees the request low and lowers its acknowledge (5 core cycles)
     - 6.25 ns
     - 50 ns
   * - total, acknowledge low before the ring domain leaves reset
     - 36.25 ns
     - 80 ns

The longest chain is 80 ns, in shift mode. The minimum length of both resets,
16 ``ring_clk`` cycles (160 ns), is twice that, and nearly four times the
longest chain in the functional mode (42.5 ns). After a core reset the ring
node may still see the core in reset for 3 ring cycles, which is why an
access within 4 ring cycles of the release may end with status 1.

The top's units leave reset with the top's synchroniser and the slices up to
three cycles later. Nothing may reach a slice before the slice has left reset.
The fragment path from the port to a slice port register must therefore take
at least as many cycles as the reset path, or ``frag_ready`` must wait for the
slices. The ring domain takes flits from the third edge of ``ring_clk`` after
``ring_rst_n`` rises.

Test
----

Both levels are full scan, with chains kept inside one clock domain so that
no lockup latch is needed. Scan ports stand in the RTL of both levels with
their outputs tied low, and the chains are stitched in synthesis.

========= ===================== ===================== ===========================
chains    domain                flops                 limit
========= ===================== ===================== ===========================
0 to 31   slice ``s`` has       about 750 a chain     1,000 a chain, so at most
          ``4s`` to ``4s+3``    (3,000 a slice,       4,000 flops a slice
                                planned)
32 to 38  top, core domain                            1,000 a chain, so at most
                                                      7,000 core flops in the top
39        top, ring domain                            1,000
========= ===================== ===================== ===========================

Every chain begins and ends on a pair of top ports. ``scan_en`` shifts the
chains and drives the test enable of all clock gates, the root gates and the
macro gates included. ``scan_mode`` bypasses the reset synchronisers so that
the tester controls ``rst_n`` and ``ring_rst_n`` directly. Both clocks shift at
100 MHz.

Floorplan
---------

Placement
~~~~~~~~~

Slices 0 to 3 form the north row and 4 to 7 the south row, each numbered from
west to east. The spine runs between the rows from the west edge to the east
edge. Bank 0 serves columns 0 and 1 and its macros sit in the spine across the
boundary between those columns. Bank 1 does the same for columns 2 and 3. The
four macros of a bank form two mirrored pairs, pair 0 (macros 0 and 1) on the
west and pair 1 on the east, and the pin edges of each pair face a shared
channel that holds the bank controller's registers. The distributor and ring
node sit at the west end of the spine, the collector at the east end, and the
clock root, the reset registers and the pipeline registers of the fragment
trunk between the banks.

All slice ports lie on the long edge that faces the spine, on M3 and M5. The
fill and evict pins sit at the end of that edge nearest the slice's bank,
which the orientations below achieve with a single slice layout:

===== ===== ====== ============
slice row   column orientation
===== ===== ====== ============
0     north 0      R0
1     north 1      MY
2     north 2      R0
3     north 3      MY
4     south 0      MX
5     south 1      R180
6     south 2      MX
7     south 3      R180
===== ===== ====== ============

Sizes
~~~~~

The sizes below were planned from the cell estimates and then measured at
the first synthesis and placement (run records "First synthesis" and "First
placement"). The slice outline is frozen from the first synthesis.

===================== ============================================ ============ ==============
item                  derivation                                   planned      measured
===================== ============================================ ============ ==============
slice cells           23,000 cells, about 3,000 flops              3,100 um2    17,555 cells,
                                                                                2,719 um2
slice outline         cell area / 0.56 at 3:2                      91 x 61 um   87.1 x 58.1 um
                                                                                (55.8%)
spine height          macro height 84 um with cell rows below      96 um        132 um
                      (20 um) and above (28 um), where the evict
                      buses of a bank's four slices arrive
block width           4 slices, 3 channels of 6 um, 6 um edges     388 um       378.7 um
block height          2 rows of slices and the spine               218 um       260.3 um
macros                8 x 16.72 x 84 um                            11,236 um2   11,236 um2
slice pins            656 signal pins on the spine edge            1,104 sites  656 pins
===================== ============================================ ============ ==============

The spine grew from the plan because global routing overflowed where the
evict buses of a bank's four slices reach the macros' write pins: with 18 um
of rows above and below the macros the estimate overflowed 1,502 routing
cells, and with 20 um below and 28 um above it overflowed 75.

Channels between slices and between a row and the spine must stay at most
10 um. Pin sites count one pin on every fourth track of M3 (36 nm pitch) and
of M5 (48 nm pitch).

Routing and power
~~~~~~~~~~~~~~~~~

Slices route on M1 to M6 and leave every third M6 track free, with blockages
in their abstract, for routing over them. The top routes signals up to M7.
VDD and VSS come from bumps on a 50 um array over the whole block onto M9
straps, with M8 straps across them, M7 straps down onto the slices' M6
supply pins and the slice grid on M5 and M6 down to the M1 rails. The
banks get extra straps and feed points sized for the macros.

Spare cells
~~~~~~~~~~~

A fix found after the base layers are fixed is made in metal only, from
spare cells that both levels carry. The spares are placed in groups after
global placement, and every group holds the same cells, all RVT:

=========================== ====== ==========================================
kind                        cells  use
=========================== ====== ==========================================
inverter ``INVx2``          2      one is the select inverter of a mux
buffer ``BUFx2``            1
``NAND2x1``, ``NOR2x1``     1 each
``AOI21x1``, ``OAI21x1``    1 each
``XOR2x1``                  1
``AO22x1``                  1      with the second inverter, a 2:1 mux,
                                   since the library has no mux cell
scan flop ``SDFHx1``        1      the flop of the levels' registers
``TIEHIx1``, ``TIELOx1``    1 each
=========================== ====== ==========================================

A thirteenth cell, a ``TIELOx1``, ties every input of the group, so each
spare has its inputs tied and its outputs open. The combinational spares,
the spare tie cells, the input tie cell and its net are kept from repair
(``dont_touch``). The spare flop is not, since a kept flop stops the tree
builder. Its clock pin is joined before the tree is built to the gated clock
net, behind a clock gate on the core clock, that has a register nearest to
the group, so the tree treats it as one more sink of a cluster it builds
anyway, and its D, SE and SI pins are tied. A metal-only change
then never has to reach a clock net, and the flop is clocked only while that
gate is open.

The groups are placed so that every standard cell of a slice lies within
15 um of a whole group and every standard cell of the top within 30 um, the
distance being taken from the cell to the farthest cell of the group. The
plan covers every row of the level, not only the cells that global
placement has placed, because the tree and repair stages add cells later.
In the bands above and below the banks, where the top's global route is
busiest, a group sits above and below each gap between neighbouring macros
of a bank (the mouths of both channels and of the gap between the pairs),
so that no fix there routes across a band, and no other group sits in
those bands. The remaining groups are set on the smallest rectangular
lattice that covers the rows. This gives 20 groups in each slice, with 240
spares (1.1% of its cells), and 42 groups in the top, with 504 spares and
the 8 partners of the revision field (0.8% of its cells). In the top the
distance rule, not the share, sets the count.

The ID register's revision field (see the interface specification,
Registers) is driven by eight tie cells of the RTL, each kept and placed
beside a spare tie cell of the other value.

A metal-only change uses the spares as follows:

* Break the spare's input from its group's tie net and connect the new
  nets on the metal layers only. A mux is the ``AO22x1`` with the second
  inverter on its select.
* A used spare flop gets its D from the new logic, and its SE and SI must
  be joined to the scan enable and into a chain, since every flop that
  drives anything must be on a chain.
* A revision bit is flipped by moving its net from its tie cell to the
  partner beside it.
* The own checks tell a spare from a used cell by its connections alone (a
  spare's every output is unloaded), so a used spare is judged as a used
  cell.
* A change that needs a new slice port cannot be made in metal: the slices'
  ports and pins stay as they are.

Release 1.2 in metal
~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``STATUS`` bit 2 ``merged`` (see the interface
specification, Registers) and changes only metal and via layers of the top.
The slices keep their release 1.1 layout. The RTL, testbench and model in
``rtl/``, ``tb/`` and ``model/`` stay at release 1.1, so that make still
rebuilds release 1.1 and matches its recorded checksums. Two patches make
the change to the RTL, the reference models and the testbench:
``eco/merged_flag.patch`` adds the flag, and ``eco/merged_by_tile.patch``
sets it by tile. ``make eco-source`` applies them in that order to a copy in
``build/eco/src``. The copy's testbench runs with ``make eco-bench``, and
``make eco-synth`` synthesises the copy for the equivalence check. The
layout is never rebuilt from the patched RTL.

The flag needs a tile boundary because the distributor takes the next
tile's fragments as soon as every slice with work has resolved, before the
collector has sent the last beats of the tile. The registers therefore
keep the merges of the tile that takes fragments (``tile_merged``) until
the tile ends, then hold them for the resolved tile (``resolved_merged``)
until its last beat is counted (``event_tile``), which sets the flag. The
tile's end reaches the registers as ``tile_done_q``, the layer store's
``tile_done`` registered beside the layer store, so that the long wire to
the registers has a whole cycle. The distributor keeps the unregistered
``tile_done``. Every merge of a tile is counted by its ``tile_done``, and
the next tile's fragments are taken only after it and must be distributed,
inserted and merged before ``MERGES`` counts them, so a merge counted in
the cycle of ``tile_done_q`` is still the ending tile's. The last beat of a
tile that touched a slice must be counted after its ``tile_done_q``, which
loads ``resolved_merged``. A tile that touched no slice has its
``tile_done`` in the cycle of its count, and so its ``tile_done_q`` one
cycle after its count, and it has no merge. The tile order checks that
``tb/run_bench.sh`` binds into the top fail a merge counted in a cycle of
``tile_done_q`` and a count in a tile's own ``tile_done_q`` cycle. In the
testbench's runs the next merge comes 22 cycles after ``tile_done`` at the
closest, and the last beat two cycles after it, one after ``tile_done_q``.

``make eco-metal`` makes the change on the top's release 1.1 database:

1. It checks the rebuilt top and slice against ``views/masks.sha256`` and
   stops on any difference.
2. ``eco/plan.py`` finds each net that it taps by its function, computed over
   random states of the registers that feed it: the served-access strobe (low
   active), the decode of register 2 (low active), the core reset (high
   active), the layer store's ``tile_done`` (low active) and the collector's
   ``event_tile`` (low active). It takes the net nearest the group that uses
   it and prefers a net routed no higher than M5. It uses the spare group
   nearest the merge sum registers for the flag, the group nearest the answer
   register for the decode and the read path, and for the two tile flops the
   two free groups nearest the flag's that no net above M5 crosses. The reset
   is taken through a spare buffer beside the reset net, so that the net gains
   only a buffer input and a short stub: the plan takes the pair of free spare
   buffer and reset net (routed no higher than M5) that lie closest, and
   passes over a buffer under another net's M1 or M2 wires that reach above
   M6. Further spare buffers carry the reset to the flag's group, each driving
   at most 100 um of Manhattan distance, the fewest buffers and then the
   shortest wire. ``tile_done`` is registered in the flop of the free group
   nearest the tapped net, whose NOR2 adds the synchronous reset from the
   nearest reset net. The register's output leaves on the group's own buffer
   and is carried the same way to the resolved tile's group, whose own buffer
   takes it on to the tile's group, in stretches of at most 60 um, since its
   way runs in the band between the banks. Its chain is planned first,
   because that band has few free buffers, and the reset takes those left. A buffer counts as free where
   no net over it runs above M6, which changes anyway. The flag's flop keeps
   the leaf of the merge sum registers, and each tile flop takes the leaf of
   the ungated core clock whose register lies nearest its group, and so does
   the register of ``tile_done``. The plan checks the new logic against the
   next state of the flag, both tile flops and the register in random states
   of their inputs.
3. ``eco/connect.tcl`` moves the planned pins and removes the wires of every
   net that gained or lost a pin.
4. ``eco/route.tcl`` reads that layout from its DEF in a session of its own,
   turns the wires of every other net into special wiring, which the router
   keeps as it is, and routes the planned nets on M2 to M5. Nets with M1 or
   M2 wires over the used cells are routed again too, since they hold the
   cells' pin tracks.
5. ``eco/splice.py`` puts the new wires of the planned nets into the
   connected DEF, and the finishing stage of release 1.1 checks, extracts
   and writes the final views.
6. ``eco/layers.py`` compares the final GDS with release 1.1's layer by
   layer and lists the masks to remake.

The change uses four spare flops, 20 spare gates and nine spare buffers,
of groups ``spare_33``, ``spare_32``, ``spare_21``, ``spare_20``,
``spare_37``, ``spare_27``, ``spare_25``, ``spare_23``, ``spare_22``,
``spare_34`` and ``spare_1``:

============================ =========================================================
cell                         function
============================ =========================================================
``spare_33_flop``            the flag, its ``QN`` the flag's complement
``spare_33_nand2``           merge sum bit 0 or 1 (from the registers' ``QN``)
``spare_33_oai21``           merge sum bit 2 or 3, as a NAND with one input pair shared
``spare_33_nor2``            no merge this cycle
``spare_33_ao22``            the hold term's complement, flag low or a clear
``spare_33_inv_mux``         no set this cycle
``spare_33_aoi21``           next state: not in reset, and a set or the hold term
``spare_33_inv``             the flag
``spare_33_buf``             the core reset again, for the two tile groups
``spare_32_flop``            the tile's merges (``tile_merged``)
``spare_32_aoi21``           the tile's merges or a merge this cycle, and not in reset
``spare_32_ao22``            next state: that term and no ``tile_done_q``, as an AND
                             with its second input pair left on the tie net
``spare_32_nor2``            the set: ``event_tile`` and the resolved tile's merges,
                             as a NOR of the two low-active inputs
``spare_21_flop``            the resolved tile's merges (``resolved_merged``)
``spare_21_inv``             ``tile_done_q``
``spare_21_inv_mux``         ``event_tile``
``spare_21_nor2``            hold: the resolved tile's merges and no count
``spare_21_ao22``            ``tile_done_q`` and the tile's term, or no
                             ``tile_done_q`` and the hold
``spare_21_nand2``           that term's complement, as an inverter
``spare_21_aoi21``           next state: not in reset, and that term
``spare_21_buf``             ``tile_done_q`` (low active) again, 70 um on to
                             ``spare_32``
``spare_20_nor2``            a served access to register 2
``spare_20_aoi21``           a write with data bit 2 high, as a NOR of the two ``QN``
``spare_20_ao22``            bit 2 of the answer: the old answer, or the flag on a
                             served access to register 2
``spare_37_nor2``            ``tile_done`` and not in reset, from ``_16428_``
                             (19.6 um away) and ``net9490`` (1.1 um)
``spare_37_flop``            ``tile_done_q``, its ``QN`` low active
``spare_37_buf``             ``tile_done_q`` (low active)
``spare_27_buf``             ``tile_done_q`` again, 45 um on
``spare_25_buf``             ``tile_done_q`` again, 57 um on
``spare_23_buf``             ``tile_done_q`` again, 55 um on
``spare_22_buf``             ``tile_done_q`` again, 46 um on, and 28 um to
                             ``spare_21``
``spare_34_buf``             the core reset, from ``net22879``, 6.4 um away
``spare_1_buf``              the core reset again, 76 um on, and 26 um to
                             ``spare_33_aoi21``
============================ =========================================================

The four flops' clock pins move from their gated spare leaves to leaves of
the ungated core clock that the patched RTL gives them: the flag's to the leaf
of the merge sum registers, the tile's merges to ``clknet_leaf_85_clk``, the
resolved tile's to ``clknet_leaf_84_clk`` and ``tile_done_q`` to
``clknet_leaf_127_clk``. On the flag's leaf, 43 um away, the resolved tile's
flop saw a clock slew of 72 ps at TT in a first version. The three flag
flops join a core-domain chain of the top between merge sum registers 0 and
3, the flag first and the resolved tile's flop last. ``tile_done_q`` joins a
chain of the layer store ahead of bank 1's ``evict_stage[2]`` register,
1.9 um away. Each takes the scan enable of the register that it follows.
Revision bits 0 and 1 move to their partner ties, which gives 0x12.
``tile_done`` is tapped from the layer store's OR of the unresolved slices
(``_16428_``), whose weak output drove 55 fF with a slew of 1.07 ns when wired
straight to both groups in a first version. ``event_tile`` is tapped from a buffer of its
register's output (``net2027``), since a tap on that output itself left the
``TILES`` counter's paths 76.5 ps short at SS in a first version.

The stage reroutes 93 nets and adds, removes, moves or resizes no cell.
Wires over the used cells and the spare flops' old clock leaves reached
M6, so M6 and V5 change as well as M1 to M5 and V1 to V4 (run record
"Registered tile_done").

Budgets
-------

Insert loop
~~~~~~~~~~~

The insert loop sets the clock. Its budget at SS is derived from the RVT flop
of the SS library:

====================================================== =========
item                                                   ps
====================================================== =========
period                                                 1,250
setup uncertainty                                      -35
clock to output of the launching flop (about 3 fF)     -100
setup of the capturing flop                            -25
skew inside one slice's slot arrays (planned)          -20
left for logic and wire                                1,070
the same with the 5% derate on the data path           about 1,020
====================================================== =========

The loop holds a registered slot select, the read of one slot, eight 24-bit
compares against the fragment, the insert position and a one-hot shift
select that drives 512 flops. The layer count and the busy decision are made
at issue, outside the loop. The fill path (beats into a slot) is the other
path allowed SLVT cells.

Ports
~~~~~

==================== ======== ========== ===================================
ports                outside  inside     placement
==================== ======== ========== ===================================
``frag_*``           560 ps   655 ps     input registers and the
                                         ``frag_ready`` register at the west
                                         edge
``result_*``         625 ps   590 ps     output stage at the east edge
``ring_*``           4 ns     5,965 ps   registers at the port
==================== ======== ========== ===================================

The inside figure is the period less the outside delay and the 35 ps
uncertainty. Port drivers are BUFx2 (RVT) and port loads 5 fF. The clock
insertion delay to the result output registers counts against the 590 ps.
They sit at the east edge and early on the trunk. ``result_ready`` drives only
the enables of the output stage. At the fragment inputs the minimum input
delay is 0, so hold at FF needs delay on those inputs equal to the input
registers' clock latency.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times full-load power. Static drop scales
with current, which gives 3% / 1.25 = 2.4% at full load. The drops of the two
levels add and the limit is shared out:

============ ====== =====================================================
level        share  covers
============ ====== =====================================================
top          2.0%   bumps to the slices' supply pins and to the macro pins
slice        0.4%   the slice's supply pins to its cell rails
============ ====== =====================================================

Each macro that is accessed counts 4 mW on top of its Liberty power, an
estimate. The Liberty view of the macro gives about 2.3 mW at one access a
cycle (1.345 pJ per clock edge and 129 uW of leakage). The macro Liberty is
typical only, and any power, drop or timing figure that rests on it is an
estimate.

Power
~~~~~

All three figures are standard-cell power from the final netlists with the
activity of separate runs of the top testbench:

=========== =============================================== ================
run         activity                                        budget
=========== =============================================== ================
full load   every slice inserting, with merges, fills and   reference
            evicts, between ``full_load_start_ns`` and
            ``full_load_end_ns`` of the workload run
idle        no fragments, ring accesses running, all eight  at most 15% of
            root gates closed                               full load
quarter     fragments to two slices only, at the full-load  at most 40% of
            rate a slice and with the full-load mix of      full load
            merges, fills and evicts, over a window of the
            same length
=========== =============================================== ================

Quarter load is defined by rate, not by port bandwidth. Two slices driven at
the port's full rate would each do twice their full-load work. By the cell
estimates the slices hold 184,000 of 201,000 cells, so two active slices draw
about 23% of full load. The top draws at most its full-load share of about
8%, which leaves margin under 40%. Idle leaves only the ungated core trunk to
the root gates, the top's ungated flops, the ring node and leakage. These
figures are estimates until the power runs.

Vt mix and gating
~~~~~~~~~~~~~~~~~

SLVT cells may make up at most 35% of the cells in each slice and in the top.
LVT and RVT are used first, and SLVT only on the insert loop and the fill
path. At least 90% of the flip-flops of each level must sit behind gates of
that level. The root gates count for neither level. Each macro's chip enable
and clock gate are active only in cycles that access it (a fill read, an
evict write or a resolve read).

Release 1.3: a 1 GHz speed grade
--------------------------------

Release 1.3 adds a speed grade that runs at 1 GHz. It is the same design,
built from settings, constraints and an outline of its own into two levels
of its own, ``merlin_slice_1ghz`` and ``merlin_oit_1ghz``, whose modules are
still ``merlin_slice`` and ``merlin_oit``. The grade's make targets end in
``-1ghz`` (``synth-slice-1ghz`` to ``views-top-1ghz``) and write to
``build/merlin_slice_1ghz`` and ``build/merlin_oit_1ghz``. The layout stages
run with ``LEVEL`` set to the design and ``SETTINGS`` to the grade's level.
The grade's slice is synthesized from ``rtl/`` and its top from the release
1.2 RTL, the patched copy that ``make eco-source`` writes.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

=============================== =================== ===================
target                          800 MHz             1 GHz
=============================== =================== ===================
core clock, setup at SS, hold   1.25 ns             1.00 ns
at FF
uncertainty, setup and hold     35 and 8 ps         35 and 8 ps
fragment ports, outside delay   560 ps (44.8%)      448 ps (44.8%)
result ports, outside delay     625 ps (50%)        500 ps (50%)
ring ports                      4 ns                4 ns
each active SRAM, over its      4 mW                5 mW
Liberty power
static IR at full load, top and 2.0% and 0.4%       2.15% and 0.25%
slice
=============================== =================== ===================

The SRAM figure keeps the energy of an access, 5 pJ a cycle. The two IR
shares still add up to 3% a rail at 1.25 times the grade's own full load.

Everything else stays as in the 800 MHz grade: the ring clock, scan shift at
100 MHz, SLVT at most 35% of the cells of each level, 56% utilization and a
3:2 slice outline frozen from the grade's own first synthesis, channels of
at most 10 um, the routing layers, the bump array, idle at most 15% and
quarter load at most 40% of the grade's own full load, at least 90% of the
flops gated, the one-cycle insert, the seven-cycle fill, the 256-cycle
resolve, full scan, spares of about 1% with a reach of 15 um in the slice
and 30 um in the top, and the revision ties.

Paths that fail at 1.00 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the grade come from the 800 MHz layout. ``make
slack-histogram`` times both levels of it at SS in the functional mode,
each level on its own, and sorts every setup endpoint by slack into
``build/budget/`` (run record "1 GHz grade budget"). A register path loses
the 250 ps by which the period falls. A port path loses less, because its
outside delay falls by 20% with the period: 138 ps at the fragment ports and
125 ps at the result ports. The delays count from the port registers' mean
clock arrival (about 604 ps at SS, integration notes, Constraints for each
corner), which does not shrink with the period, and neither does the
uncertainty. The time left inside the block therefore falls by more than
the period's share, from 655 to 517 ps for the fragments and from 590 to
465 ps for the results. The ring ports keep their 5,965 ps.

By that count 2,024 slice endpoints and 671 top endpoints fail at 1.00 ns:

=============================== ========== ========== ==========
paths                           endpoints  800 MHz    1.00 ns
=============================== ========== ========== ==========
slice, resolve unit             108        +18.7 ps   -231.3 ps
slice, merge unit               167        +32.8 ps   -217.2 ps
slice, slot arrays              1,624      +33.0 ps   -217.0 ps
slice, result registers         24         +36.3 ps   -213.7 ps
slice, window, fill and evict   101        +71.1 ps   -178.9 ps
top, layer store                182        +110.0 ps  -140.0 ps
top, collector                  45         +143.8 ps  -106.2 ps
top, distributor                298        +146.3 ps  -103.7 ps
top, clocks and resets          9          +176.3 ps  -73.7 ps
top, ring node registers        20         +182.9 ps  -67.1 ps
top, fill beats to the slices   110        +195.1 ps  -54.9 ps
top, ``result_ready``           5          +93.5 ps   -31.5 ps
top, fragment inputs            1          +108.6 ps  -29.4 ps
top, ``result_valid``           1          +100.0 ps  -25.0 ps
=============================== ========== ========== ==========

The slack at 1.00 ns is estimated from the same paths. No slice port path
fails, nor does any fragment output or other result output of the top. The
figures are the flow's timer's, which reads the slice's worst path 15 ps
lower than the sign-off command (+18.7 against +34.0 ps).

Vt and sizing
~~~~~~~~~~~~~

The slice's register paths miss by up to 231 ps on the 800 MHz netlist, so
the grade's slice is synthesized again at 1.00 ns, with LVT, RVT and SLVT. With LVT and RVT alone its first synthesis missed
1.00 ns by 10 ps on the synthesis's estimate of the layout (19,226 cells,
2,902.7 um2). With SLVT it met with 1 ps to spare (18,153 cells,
2,773.8 um2, 13.4% SLVT), the worst path running from
``u_resolve.layer_color`` to ``u_resolve.color`` (run record "1 GHz grade
budget"). The grade's slice therefore takes SLVT from synthesis on, and the
layout's repairs may use SLVT too, within the 35%. Its outline, frozen from
that netlist, is 87.858 x 58.590 um (the 800 MHz slice: 87.102 x 58.050 um).
The insert loop (Budgets, Insert loop) keeps 820 ps for logic and wire at
1.00 ns, about 780 ps with the derate.

The grade's top is synthesized at 1.00 ns with the same three Vts. Its port
paths lose more than the period's share, as shown above. ``result_ready`` to
the enable of the collector's data gate (+93.9 ps at 625 ps in release 1.2,
run record "Release 1.2 ECO") falls to about -31 ps at 500 ps, and the
fragment inputs (+112.6 ps at 560 ps at sign-off, integration notes, Port
slacks against sign-off) to about -25 ps at 448 ps, or -29.4 ps from the
flow's timer. These paths and the core reset's path
to ``result_valid`` take SLVT and sizing.

If the first routed top of the grade still shows the gate path negative, you
add a skid register at the result port. It is the one named RTL change of
the grade: the data gate's enable then no longer depends on
``result_ready`` in the same cycle, and the port's valid and ready rules
stay as they are. It is applied as a patch to the grade's copy of the RTL,
after the release 1.2 patch. Any other RTL change is made only where a
timing report shows that a path cannot close by cells and placement, and
must keep every cycle count that the specification fixes. The resolve has
3 cycles to spare at 253 (run record "Release 1.1").

Floorplan of the grade's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the structure of the 800 MHz top (Floorplan), with the
grade's slice outline, but places the layer store from the buses' data
flow. Each slice's fill and evict pins span most of its spine edge, so in
the 800 MHz arrangement every bit of each slice's 512-bit bus ran along the
band in front of the bank to its centre, and the grade's top overflowed the
global route by 414 tracks there. In the grade each macro pair sits under
the column of slices that one half of the bank serves, with 20 um between
the pin edges of the pair and 28 um of rows above and below the macros. A
slice's bus drops into the channel beneath it for its own column's pair,
and only the bits for the other pair run along the band. The distributor
and the collector keep the ends of the spine, and each bank's logic lies in
the 40 um between its pairs. ``flow/floorplan.py`` takes these options from
``TOP_FLOORPLAN`` in the grade's settings:

========================== ============== ==============
item                       800 MHz        1 GHz
========================== ============== ==============
slice outline              87.102 x       87.858 x
                           58.050 um      58.590 um
pair positions             bank centre,   under the
                           4 um apart     columns
channel between pin edges  12 um          20 um
rows below / above macros  20 / 28 um     28 / 28 um
spine height               132 um         140 um
block outline              378.702 x      381.618 x
                           260.280 um     269.460 um
========================== ============== ==============

Run record "1 GHz grade top floorplan" gives the maps before and after and
the attempts. The grade's top is placed at a density of 0.30 and without
the router's repeaters against crosstalk, which no limit asks for and whose
reroute raised the overflow after repair (run record "Registered
tile_done"). It still overflows by a few tracks in single gcells, and
detailed routing closes with no violation.

Grids of the grade
~~~~~~~~~~~~~~~~~~

The grade slice's M5 straps are 2.7 um apart (800 MHz: 5.4 um), because the
800 MHz grid read 0.264% on VDD at a leaf clock buffer against the slice's
0.25%. The grade top's M5 and M7 straps are 5.4 um apart (800 MHz: 10.8 um)
and its M8 and M9 straps 2.0 um wide (1.6 um), because the 800 MHz top grid
read 3.1% on VSS at the west end of the spine, where the distributor and
the clock root sit beside the first macros, and 1.2 to 1.5% along the rest
of the spine. Each slice counts at the busiest grade slice's power in the
full-load window (``signoff/merlin_oit_1ghz.slice_power.toml``) and each
active SRAM at 5 mW.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top drop of 1.724% on VSS (run record "Release 1.1"), scaled
by the grade's slice power and the 5 mW SRAMs, gives an estimate of about
2.2%, above the top's 2.15% share. The top's grid therefore needs more metal where the drop
map peaks. The leakage of the SLVT cells counts in the idle and quarter-load
runs, whose limits are shares of the grade's own full load.

Release 1.4: power recovery, a drop-in build of the 800 MHz grade
-----------------------------------------------------------------

Release 1.4 is a build of release 1.2's design at 800 MHz that draws less
power and that a chip closed on release 1.2's views can take in its place
without touching its own floorplan, routing or timing: the same ports,
register map and function, the same block and slice outlines, the same pin
shapes, layers and order, the same bump map and power pins, and port timing
models and clock arrival that the chip's timing, closed on release 1.2's
views, still meets. It is built into two levels of its own,
``merlin_slice_lp`` and ``merlin_oit_lp``, whose modules are still
``merlin_slice`` and ``merlin_oit``, from settings, outline and constraint
files of its own, into ``build/merlin_slice_lp`` and ``build/merlin_oit_lp``,
by make targets that end in ``-lp``. As in the 1 GHz grade, a shared script
chooses by a setting, never by a level's name, and the released settings,
outlines and constraints stay byte for byte. Releases 1.1, 1.2 and 1.3 keep
their checksums and the verdicts of their last release run.

Targets of the build
~~~~~~~~~~~~~~~~~~~~

=============================== ================= ==========================
figure                          release 1.2       release 1.4
=============================== ================= ==========================
block standard-cell power at    37.749 mW         at most 33.97 mW (-10%)
full load
idle                            2.395 mW          at most 2.395 mW and 15%
                                                  of the build's full load
quarter load                    11.775 mW         at most 11.775 mW and 40%
                                                  of the build's full load
clock slew at SS, every tree    47.8 / 43.8 ps    at most 55 ps
pin, slice / top                (limit 60 ps)
the top's root gates at SS      at most 50 ps     at most 50 ps
threshold voltages              LVT, RVT          LVT, RVT
=============================== ================= ==========================

Every other target of the 800 MHz grade holds as released: timing in both
modes at SS and FF with the same uncertainty and derates, the IR drop of
both levels and their sum at 1.25 times the build's own full load, at least
90% of flops gated, the SRAM enables, the one-cycle insert, the seven-cycle
fill, 256 resolve cycles, full scan, the spares and revision ties,
utilisation and channels. Timing is judged flat across the hierarchy, not
per level: the slice alone reads +34.0 ps on its worst path, but the same
path reads +18.7 ps in the flat block, so a repair of the slice keeps a
setup margin of at least that gap. The build keeps LVT and RVT alone,
because the power figures are read at TT, where SLVT's leakage would not
show.

Drop-in bounds
~~~~~~~~~~~~~~

The port budgets of a chip count from the block's own mean clock arrival at
its port registers, which the hand-off constraints state as plain numbers,
and a new tree moves it. Each of these is an own check
(``make check-dropin``) that fails on any difference beyond its bound, and
``make selftest-dropin`` shows each failing on a bad input made from
release 1.2's views:

- the core clock's early and late arrival at the port registers within
  5 ps of release 1.2's, at SS (518.11 and 604.13 ps) and FF (282.61 and
  327.14 ps), read from the headers of the build's hand-off constraints;
- every port arc of the block's timing models at SS, TT and FF (setup and
  hold at inputs, clock to output at outputs, the early arc with the early
  sense) no worse than release 1.2's by more than 5 ps at any point of its
  table, and no input pin's capacitance more than 10% above release 1.2's;
- the pins of both LEFs (names, directions, layers, shapes), the outlines
  of block and slice, and the bump map equal to release 1.2's.

The first build showed that the second of these cannot hold on the scan
ports. It is corrected by port and side below (Drop-in, corrected after the
first build), and the other two stand as written.

Drop-in, corrected after the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build (run record "Low-power build") drew 33.743 mW at full load,
10.6% below release 1.2's 37.749 mW, and passed the arrival, pin, outline
and bump checks. It missed the 5 ps bound on the port arcs for three
causes:

- The scan ports of chains 0 to 31 start and end on slice flops and fan
  out through the slice's scan enable tree. A slice placed anew for its
  power therefore moves their arcs. Keeping the slice as an ECO of release
  1.2's would leave the top alone to recover about 4%.
- The top's own chains 34 to 37 moved as well. The check printed its first
  20 failing entries in pin order, all on functional pins, and these did
  not show.
- The recovery kept the cells on the port nets (don't-touch) but left the
  router free to move their routes and the wires beside them, and it kept
  no clock net at all. The functional port arcs moved by the new load.

The largest changes against release 1.2, worse by:

==================================== ======================= ========================
port                                 arc                     change
==================================== ======================= ========================
``scan_out``, chains 0 to 31         early clock to output   74.7 ps at SS
``scan_en``                          setup                   56.4 ps at SS, 45.0 ps
                                                             at TT, 40.1 ps at FF
``scan_in``, chains 0 to 31          hold                    30.2 ps at SS
``scan_in[34]``                      hold                    16.5 ps at SS, 9.8 ps
                                                             at TT, 7.2 ps at FF
``scan_in[35]``                      hold                    13.0 ps at SS, 5.8 ps
                                                             at FF
``scan_out[35]`` to ``scan_out[37]`` early clock to output   12.6 to 14.9 ps at SS,
                                                             about 6 ps at FF
``result_data``                      clock to output         13.1 ps at SS
``frag_valid``                       hold                    10.8 ps at SS
``ring_in_data[12]``                 input capacitance       +10.5%
==================================== ======================= ========================

One net of ``result_data[1]`` carries 2.3 fF more, and the clock leaves
over the port registers arrive up to 3.9 ps later. The block's
``minimum_period`` at SS rose from 1,140 to 1,221 ps, which is still within
the 1,250 ps period.

The scan ports carry no functional timing. ``scan_in`` and ``scan_out``
are used only in the shift mode at 100 MHz, with 4 ns outside and a
minimum of 0 in the published budgets (integration notes, Timing budgets).
``scan_en`` has no published budget, because the hand-off constraints of
both modes hold it constant. Its setup arc (about 2.5 ns at SS, which moved
from 2,509.8 to 2,566.2 ps) still times every change between shift and
capture, and a chip's scan enable is a high-fanout net that crosses the
die. The bound is therefore set by port and side:

=============================== =============================================
ports and side                  bound against release 1.2
=============================== =============================================
functional ports (fragments,    every arc at SS, TT and FF no worse by more
results, ring, resets)          than 5 ps, and no input capacitance more than
                                10% above
``scan_en`` and ``scan_mode``,  no worse by more than 5 ps at SS, TT and FF
setup and hold, to both clocks
``scan_in`` hold and            no worse by more than 5 ps at SS, TT and FF,
``scan_out`` early clock to     on all 40 chains
output
``scan_in`` setup and           the published shift-mode budgets met with
``scan_out`` late clock to      positive slack at SS and FF in both modes,
output                          under the build's own hand-off constraints
=============================== =============================================

The hold side is bounded at 5 ps because a chip that stitched chains between
its units fixed its shift-mode hold on release 1.2's arcs, and a hold miss
leaves a chain untestable. ``scan_en`` and ``scan_mode`` are bounded on
both sides because the chip's scan enable timing rests on that arc and no
budget covers it. A faster scan enable tree costs only leakage in the
functional mode, where the net does not switch. The setup side of
``scan_in`` and ``scan_out`` is not bounded at 5 ps, because a chip that meets
the 4 ns shift budget keeps several nanoseconds of slack. For those arcs
the integration notes (Taking the low-power build) list each arc's change
from release 1.2 and the slack that is left, so that you can check your own
chains against them.

The misses are mended at their cause where the power allows it. A kept
port net keeps its route and the wires beside it, and a clock leaf over
port registers keeps its arrival as well as its cells. Where keeping the
wires beside the port nets keeps more buffers than the power target
leaves room for, a functional port's arcs are trimmed instead, by swapping
buffers and inverters on that port's own paths between LVT and RVT, which
moves no cell and no wire (``flow/port_trim.tcl``, run record "Functional
port trim"). ``make check-dropin`` reports the worst change
for every port and arc class, not only the first failing entries. The
hand-off timing comparison (package against sign-off, 20 ps a port group)
becomes one of the build's own checks in ``make own-checks-lp``. The first
build's package read the top's scan-input setup slack 21.3 ps below
sign-off at SS in both modes (286.6 against 308.0 ps in the functional mode,
5,046.6 against 5,068.0 ps in the shift mode), where release 1.2 differed
by 12.5 ps and release 1.0 by 1.2 ps. The comparison was not among the
build's own checks then, and the release run did not count it.

A repair route on the top may reach a slice pin where the slice has a cut
of its own, which the slice's abstract does not show. After the trim, a
last stage places the slice's V4 and V5 cuts beside its outline, read from
its GDS, on every slice, and routes again each top net with a cut closer
than the kit's rule to one of them (``flow/cut_clear.tcl``, run record
"Cut clearance at the slice pins"). The own checks measure the spacing of
every cut of V2 to V9 over the whole final GDS (``make check-cuts``),
since sign-off's layout deck reads a sample of the die's windows.

Every cell or wire added for these repairs is counted in the three power
figures, and the power target and the idle and quarter-load limits must
hold with it. A repair buffer that the recovery took out is put back only
with its power counted. The first build leaves 33.97 - 33.743 = 0.23 mW
under the target at full load and 2.395 - 2.388 = 0.007 mW under release
1.2's idle power.

Baseline and split
~~~~~~~~~~~~~~~~~~

Release 1.2 draws 37.749 mW of standard-cell power at full load: 26.900 mW
in the eight slices and 10.849 mW in the top, at TT, with the extracted
parasitics of both levels and the activity of the ``workload`` run (seed 1,
704 to 2704 ns) on the final netlists, as its hand-off package reads it.
Before any change, the power of the released databases is split into the
clock network (tree buffers, clock gates and their wire), register clock
pins, register internal power, combinational logic by unit, repair
buffers, hold and scan-stitch buffers, spares and signal wire, from the
sign-off command's own power figures and instance lists and from the
package's figures read once with and once without wires (run record
"Power split of release 1.2"). The three largest consumers that an
implementation or RTL change could recover are named there with their
figures, and each attempt changes one of them.

How each figure is measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build's hand-off package (``make handoff-lp``) reads its three power
figures exactly as release 1.2's package does: release 1.2's patched
testbench runs the ``workload``, ``idle`` and ``quarter`` tests with seed 1
on the build's final netlists at 1.25 ns, and the power analysis reads each
2,000 ns window at TT with both levels' SPEF, each active SRAM at its
Liberty power plus 4 mW. ``make check-power-lp`` compares the package's
figures row by row with release 1.2's, checks the targets, and checks that
the full-load run keeps release 1.2's fragment rate (3.498 a cycle), cycle
count (3,226) and resolve (253 cycles). Flat setup and hold slack come from
the flat timing of the own checks, the clock slew of every tree pin and of
the root gates from the clock slew check at SS, TT and FF, and the clock
arrival from the hand-off constraints' headers.

RTL
~~~

A change to the RTL is made only where the split shows its power, as a
patch applied after release 1.2's to a copy, with its reason. ``rtl/``,
``tb/`` and ``eco/`` stay as released, and the testbench is release 1.2's
patched testbench, unchanged, whose gate checks bind the root gates and the
resolve unit's gate by name. A change that keeps every register's next
state, such as a clock gate on an existing load enable, is checked by the
configuration's ``rtl`` check naming release 1.2's patched RTL (by proof,
and by random cycles where the proof is incomplete, as for the released
slice's colour arithmetic). A change
that alters a register's value in cycles where it is not used needs a
sequential proof at the ports from reset against release 1.2's patched RTL;
an undecided proof fails, and without a proof the change is not made.

Judged by
~~~~~~~~~

SIGNOFF PASS at the release bars on ``merlin_slice_lp`` and
``merlin_oit_lp``; the three power figures of the build's package against
release 1.2's; the own checks on the build; the drop-in checks; and the
800 MHz and 1 GHz configurations at their recorded checksums and last
verdicts. If the power target is missed after three different attempts at
named causes, the build is released with its best figure and what limits
it.

Resolve rate
------------

``RESOLVE_LAYERS`` (in ``merlin_pkg``) sets the layers a slice composites per
cycle. It may be 1 to 4 and is planned at 2. The bank gives each slice at most
one pixel every four cycles, so settings above 2 add area without shortening
the resolve:

================== ============== ============== ============================
``RESOLVE_LAYERS`` cycles a pixel pulse spacing  resolve, first to last beat
================== ============== ============== ============================
1                  8              8              512 cycles
2                  4              4              256 cycles
3                  3              4              256 cycles
4                  2              4              256 cycles
================== ============== ============== ============================

Trial synthesis at SS with LVT and RVT cells (run record "First synthesis")
gave 15,316 cells a slice at 1, 17,555 at 2 and 23,015 at 4. The setting of
4 comes nearest the estimate of 23,000 cells, but its composite chain of four
multiplies misses the 1.25 ns clock by about 780 ps, and it cannot shorten
the resolve. The setting is therefore 2, the nearest to the estimate among
those that meet the clock, and the resolve goal stays at 256 cycles. Each composite step computes the effective values of its
layers one cycle ahead, so the longest chain in a cycle holds
``RESOLVE_LAYERS`` multiplies by the running alpha.

Verification
------------

The Python reference model in ``model/`` computes the results of any sequence
of tiles bit for bit, and ``model/make_cases.py`` writes the directed and
random cases of the ``ordering`` run into ``tests/cases/``. The fill and evict
protocol model and the slice pipeline model (``make model``) check the request
protocol between two slices and one bank, and the slice pipeline cycle by
cycle. The top testbench checks each result beat against a reference and has
the runs named in the design review table. Assertions in the units check the
one-cycle insert, the seven-cycle fill, that no insert reaches a busy slot,
each macro's enable and the readiness rules during reset.
