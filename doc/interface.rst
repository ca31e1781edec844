Merlin-OIT interface
====================

Merlin-OIT takes the transparent fragments of one 32 x 16 pixel screen tile,
keeps the eight nearest layers of every pixel sorted by depth, and at the end
of the tile composites each pixel front to back into an RGBA8 result. This
page gives what you see at the ports and registers of the block
(``merlin_oit``) and of its hardened slice (``merlin_slice``), fully enough to
build a testbench from. Sizes, floorplan and clocking are in the Merlin-OIT
plan.

Conventions
-----------

Lane ``n`` of a bus of lane width ``W`` is bits ``[n*W+W-1 : n*W]``. Lane 0
comes before lane 1, and so on, within a cycle. All ports of the core domain
are sampled and driven on the rising edge of ``clk``, and all ports of the
ring domain on the rising edge of ``ring_clk``. A valid/ready transfer
happens in a cycle in which both are high at the rising edge.

Pixels and layers
-----------------

A tile is 32 pixels wide and 16 high. The pixel index is ``p = y * 32 + x``,
so ``x = p[4:0]`` and ``y = p[8:5]``.

Pixel ``(x, y)`` belongs to slice ``s = {y[0], x[1], x[0]}``. Its local index
in that slice is ``l = {y[3:1], x[4:2]}`` (0 to 63). Slice bit 1 selects the
bank: bank 0 serves slices 0, 1, 4 and 5, bank 1 serves slices 2, 3, 6 and 7.
A pixel's address within its bank is ``{s[2], s[0], l}``.

A layer is 64 bits:

======== ========= ==================================================
bits     field     meaning
======== ========= ==================================================
[23:0]   depth     unsigned depth
[31:24]  red       premultiplied
[39:32]  green     premultiplied
[47:40]  blue      premultiplied
[55:48]  alpha
[63:56]  coverage  covered fraction in steps of 1/255, 0 means empty
======== ========= ==================================================

The 32-bit color field (bits [55:24]) holds R in its low byte, then G, B and A.
The same order is used on every color port.

Arithmetic
----------

Every product of two 8-bit values is rounded to nearest as

.. code-block:: text

   mul(a, b) = (a * b + 127) / 255          (integer division)

which equals ``(t + (t >> 8)) >> 8`` with ``t = a * b + 128`` for all
``a, b`` in 0 to 255. A sum of 8-bit values saturates at 255:
``sat(v) = min(v, 255)``.

The effective value of a channel ``c`` (R, G, B or A) of a layer is
``eff(c) = mul(c, coverage)``. Coverage thus scales color and alpha wherever a
layer is composited, at a merge and at the resolve.

The under operator adds a layer ``b`` behind an accumulated value ``f``, per
channel:

.. code-block:: text

   under(f, b).c = sat(f.c + mul(255 - f.a, eff(b.c)))

where ``f.a`` is the accumulated alpha before the step. All four channels,
alpha included, use the alpha of ``f`` from before the step.

**Merge.** When a ninth layer would be stored, the nine layers are sorted and
the two farthest, ``n`` (eighth) and ``m`` (ninth), are replaced by one layer
``k``:

.. code-block:: text

   k.c        = sat(eff(n.c) + mul(255 - eff(n.a), eff(m.c)))   for R, G, B, A
   k.coverage = 255
   k.depth    = n.depth

**Resolve.** A pixel's result starts at ``f = 0`` and takes
``f = under(f, layer[i])`` for ``i = 0 .. 7``, nearest first. An empty layer
contributes nothing, since its effective channels are 0. An untouched pixel
resolves to 0.

Depth order
-----------

``CONFIG.greater_nearer`` selects the depth order of a tile. When it is 0 a
smaller depth is nearer, when it is 1 a greater depth is nearer. Empty layers
sort behind every valid one. A fragment whose depth equals that of a stored
layer goes behind it, so layers of equal depth stay in arrival order. A
merged layer takes the eighth layer's place.

A fragment with coverage 0 is dropped. It is counted in ``DROPPED`` and
changes no pixel.

Block ports
-----------

Clocks and resets
~~~~~~~~~~~~~~~~~

============== === ===== =====================================================
port           dir width meaning
============== === ===== =====================================================
``clk``        in  1     core clock, 800 MHz (``core_clk``)
``rst_n``      in  1     core reset, active low, asynchronous to everything
``ring_clk``   in  1     register ring clock, 100 MHz (``ring_clk``),
                         asynchronous to ``clk``
``ring_rst_n`` in  1     ring reset, active low
============== === ===== =====================================================

Fragments
~~~~~~~~~

==================== === ===== ===============================================
port                 dir width meaning
==================== === ===== ===============================================
``frag_valid``       in  4     one bit a lane
``frag_ready``       out 4     all four bits are one register
``frag_pixel``       in  36    9 bits a lane, pixel index
``frag_depth``       in  96    24 bits a lane
``frag_color``       in  128   32 bits a lane, RGBA8 premultiplied
``frag_coverage``    in  32    8 bits a lane
``frag_end_valid``   in  1     end of tile
``frag_end_ready``   out 1     the same register as ``frag_ready``
==================== === ===== ===============================================

A cycle with ``frag_ready`` high takes every lane whose ``frag_valid`` is high,
and the end of tile if ``frag_end_valid`` is high. Lanes are taken in lane
order. Fragments taken in the same cycle as the end of tile, or earlier,
belong to the ending tile. Any lane may carry any pixel, and several lanes of
one cycle may carry the same pixel, in which case lane order is their order.
Each slice takes one fragment a cycle, so lanes to four different slices whose
pixels are cached and not merging are taken four a cycle.

After an end of tile has been taken, ``frag_ready`` stays low until the tile
has been resolved and the block is ready for the next tile. In an empty tile
(an end with no fragment) every result is 0.

Results
~~~~~~~

================ === ===== ===================================================
port             dir width meaning
================ === ===== ===================================================
``result_valid`` out 1     a beat is offered
``result_ready`` in  1     the beat is taken
``result_last``  out 1     the beat is the tile's last (beat 127)
``result_data``  out 128   one 2x2 quad
================ === ===== ===================================================

A tile gives 128 beats. Beat ``j`` carries quad ``j`` of the 16 x 8 grid of
quads in row order, quad ``(qx, qy)`` with ``j = qy * 16 + qx``. With
``x = 2 * qx`` and ``y = 2 * qy``, bits [31:0] hold the result of pixel
``(x, y)``, [63:32] of ``(x+1, y)``, [95:64] of ``(x, y+1)`` and [127:96] of
``(x+1, y+1)``. Even beats come from bank 0's slices and odd beats from bank
1's. ``result_valid``, ``result_last`` and ``result_data`` are held while
``result_ready`` is low. ``result_ready`` may stay low for any number of
cycles and nothing is lost. With ``result_ready`` held high the 128 beats of
a tile leave within 256 cycles, from the first to the last
(``RESOLVE_LAYERS`` of 2 or more; 512 cycles with 1).

Register ring
~~~~~~~~~~~~~

================== === ===== =================================================
port               dir width meaning
================== === ===== =================================================
``ring_in_valid``  in  1     a flit arrives
``ring_in_data``   in  16
``ring_out_valid`` out 1     a flit leaves
``ring_out_data``  out 16
================== === ===== =================================================

The ring has no back-pressure. A packet is three flits in consecutive cycles
of ``ring_clk``, with ``*_valid`` high in each:

===== ======== ================================================================
flit  bits     field
===== ======== ================================================================
0     [15:12]  ``hops``: the number of units still to pass
0     [11]     ``response``: 0 for a request, 1 for a response
0     [10]     ``write``: 1 for a write
0     [9:8]    ``status`` of a response: 0 done, 1 core domain in reset,
               2 no such register; 0 in a request
0     [7:0]    register number
1     [15:0]   data [15:0] (write data, read data; ignored in a read request)
2     [15:0]   data [31:16]
===== ======== ================================================================

A unit forwards every response, and every request with ``hops`` above 0 after
taking one from ``hops``, unchanged otherwise and one cycle later. A request
with ``hops`` of 0 is for this unit. It is not forwarded. Its response, with
``response`` set, the same ``write`` and register number, the status and the
data (the written value after a write to a counter, its bit 0 after a write to
``CONFIG``, the value read after a read, 0 after an error) leaves as a packet
of three flits with ``hops`` of 0 once the access is done, which takes at most
12 ``ring_clk`` cycles. From release 1.2 a write to ``STATUS`` is the
exception: its data is the value before the write (see Registers).

The ring carries one access at a time: the master sends a request only after
the response to the previous one, write or read, has come back. A flit that
arrives at this unit while it sends a response is lost, and a request for
this unit that arrives while it has an access outstanding is dropped without
a response. Neither happens when the master keeps this rule.

A write to a core register takes effect in the core domain before its response
leaves. While the core domain is in reset, an access to any register number,
mapped or not, ends with status 1 and changes nothing. An access that starts
(takes its first request flit) within 4 ``ring_clk`` cycles after ``rst_n``
rises may still end with status 1; a later one ends with status 0 or 2.

Test
~~~~

============== === ===== ====================================================
port           dir width meaning
============== === ===== ====================================================
``scan_en``    in  1     shift enable, also opens every clock gate
``scan_mode``  in  1     test mode: bypasses the reset synchronisers
``scan_in``    in  40    chain inputs
``scan_out``   out 40    chain outputs, low in the RTL
============== === ===== ====================================================

Chains 0 to 31 are the slices' (slice ``s`` has chains ``4s`` to ``4s+3``),
chains 32 to 38 the top's core domain, and chain 39 the top's ring domain.
In functional use ``scan_en`` and ``scan_mode`` are held low.

Registers
---------

Registers are 32 bits wide and live in the core domain. They reset with
``rst_n`` to the values given.

====== ============= ====== ========== ==========================================
number name          access reset      meaning
====== ============= ====== ========== ==========================================
0      ``ID``        read   0x4D4F0012 identifies the unit and its revision
1      ``CONFIG``    write  0          bit 0 ``greater_nearer``; other bits read 0
2      ``STATUS``    write  0          bit 0 a tile is open (fragments taken,
                                       end not yet taken), bit 1 the block is
                                       draining, resolving or holding result
                                       beats, until the tile's last beat has
                                       left, bit 2 ``merged`` (from release
                                       1.2), write one to clear
3      ``FRAGMENTS`` write  0          fragments taken, coverage 0 included
4      ``DROPPED``   write  0          fragments dropped for coverage 0
5      ``MERGES``    write  0          merges
6      ``FILLS``     write  0          fill requests that read the layer store
7      ``EVICTS``    write  0          evicts written to the layer store
8      ``TILES``     write  0          tiles whose last result beat has left
9      ``STALLS``    write  0          cycles with a ``frag_valid`` bit high and
                                       ``frag_ready`` low, not counted in the
                                       first two ``clk`` cycles after ``rst_n``
                                       rises, while the core domain is still
                                       in reset
====== ============= ====== ========== ==========================================


``ID`` holds the unit code 0x4D4F00 in bits 31 to 8 and the revision field
in bits 7 to 0. The field's high nibble is the release's major number and
its low nibble the minor number:

======= ============== =================================================
release revision field change
======= ============== =================================================
1.0     0x01           none; the byte was part of a fixed code
1.1     0x11           base layers, with spare cells, ready for metal-only
                       changes
1.2     0x12           ``STATUS`` bit 2 ``merged``, in metal and via
                       layers only
======= ============== =================================================

Each bit of the field is driven by a tie cell of its own, with a tie cell
of the other value placed beside it, so that a release that changes metal
layers only can give a new value.

A write to a counter sets it to the written value. Counters wrap at 2^32. A
write to ``ID`` is ignored and answers with the register's value and status 0.
A write to ``STATUS`` changes only the ``merged`` flag, as below, and answers
with status 0. Any other register number answers with status 2 and data 0. An
event that happens in the cycle of a write to its counter is lost.

From release 1.2, ``STATUS`` bit 2 ``merged`` tells that a result since the
last clear may be an approximation. It is set in the core cycle in which
``TILES`` counts a tile, the cycle after its last result beat is taken, if
any slice merged layers for that tile's fragments. A write to ``TILES`` or
``MERGES`` that loses a count leaves this unchanged. The flag stays set until
a write to ``STATUS`` with data bit 2 high clears it. The clear acts once, in the core cycle in which the core
domain serves that write. A set in that same cycle wins, so the flag stays
set. A read, or a write with data bit 2 low, leaves the flag as it is.
``rst_n`` clears it, and a tile whose last beat is lost to a reset sets
nothing.

A write to ``STATUS`` answers with the value before the write, so its
response shows the flag as it stood when the clear took effect. One write
with bit 2 high therefore reads and clears the flag, and no merge is lost
between the two. A driver reads the flag of a tile this way, after the tile's
last result beat. The answer describes that tile alone if the clear takes
effect before the next tile's last beat has left, which is at least 128
``clk`` cycles later.

``CONFIG`` is read back as written. The value in force for a tile is the one
held when its first fragment or its end is taken, so a write in the middle of
a tile takes effect at the next tile.

Resets
------

=============== ================================ =================================================
reset           minimum low                      what it clears
=============== ================================ =================================================
``rst_n``       16 ``ring_clk`` cycles (160 ns)  the whole core domain: slices, layer store
                                                 control, distributor, collector, registers and
                                                 counters; the layer store's memory contents are
                                                 kept but never read again
``ring_rst_n``  16 ``ring_clk`` cycles (160 ns)  the ring node's ring-domain side
=============== ================================ =================================================

Both clocks must run during either reset. Outside a reset, ``ring_clk`` may
stop between accesses. Either reset may start at any time,
alone or with the other.

During a core reset ``frag_ready``, ``frag_end_ready`` and ``result_valid``
are low from the second rising edge of ``clk`` after ``rst_n`` falls, since
the reset is synchronised before it acts, the tile in progress and all its results are lost, and ring accesses
end with status 1. After ``rst_n`` rises, ``frag_ready`` rises within 8
``clk`` cycles, and a transfer in the first cycle in which it is high is
taken.

During a ring reset ``ring_out_valid`` is low from the second rising edge of
``ring_clk`` after ``ring_rst_n`` falls, and incoming flits are ignored.
An access in progress is lost without a response; if it had reached the core
domain, a write may or may not take effect. The ring domain takes flits again
from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

Ordering rules
--------------

These say what happens wherever requests meet on one address or resource.

* Lanes to one slice in one cycle: they are inserted in lane order.
* One pixel in consecutive cycles: each fragment sees the array as left by
  the one before it. The result is the same as inserting the fragments one at
  a time in arrival order.
* The ninth layer: the merge described above is applied at the moment the
  ninth layer arrives, so the stored result depends on the arrival order of a
  pixel's fragments, and only on it.
* An evict and a fill of one pixel: the fill returns the layers of the evict.
* Bank requests from four slices: the order of service is free; results are
  unaffected.
* A ring access during a core reset: status 1, nothing changes.
* Result back-pressure in the resolve: nothing is lost or reordered.
* An end of tile with work outstanding: every fragment taken before or with
  the end is in the tile's results.
* The first access after each reset: see Resets.

The result of a tile is therefore fixed by the order in which its fragments
reach each pixel, which is port order (cycle, then lane).

Slice ports
-----------

The slice ``merlin_slice`` connects only to the top. All its ports are
registered on both sides unless noted, so each crossing has one cycle of wire.

====================== === ===== =================================================
port                   dir width meaning
====================== === ===== =================================================
``clk``                in  1     gated core clock from the slice's root gate
``rst_n``              in  1     synchronous reset, registered in the top
``frag_valid``         in  1     a fragment for this slice
``frag_pixel``         in  6     local index
``frag_depth``         in  24
``frag_color``         in  32
``frag_coverage``      in  8     never 0
``frag_end``           in  1     end of tile, after the tile's last fragment for
                                 this slice; never with ``frag_valid``
``frag_credit``        out 1     a window entry has been freed
``fill_req_valid``     out 1     a miss request
``fill_req_pixel``     out 6     the pixel to fill
``fill_req_victim``    out 6     the pixel to evict
``fill_req_dirty``     out 1     the victim is written back
``fill_req_read``      out 1     the pixel is read from the bank
``fill_req_credit``    in  1     the request is finished
``fill_valid``         in  1     a fill beat
``fill_data``          in  256   beat 0 holds layers 0 to 3, beat 1 layers 4 to 7
``evict_grant``        in  1     send the victim now
``evict_valid``        out 1     an evict beat
``evict_data``         out 256   beat 0 holds layers 0 to 3, beat 1 layers 4 to 7
``resolve_valid``      in  1     resolve the next pixel in local order
``result_valid``       out 1     a resolved pixel
``result_color``       out 32    its RGBA8 result
``cfg_greater_nearer`` in  1     depth order, stable while the slice has work
``event_merge``        out 1     a merge was done
``event_fill``         out 1     a fill from the bank was written
``event_evict``        out 1     an evict has left
``status_busy``        out 1     the slice has work or a pulse on an output
``status_drained``     out 1     after ``frag_end``: no fragment, merge, request
                                 or evict is left
``status_resolved``    out 1     the last pixel's result has left
``scan_en``            in  1
``scan_in``            in  4
``scan_out``           out 4     low in the RTL
====================== === ===== =================================================

Layer ``k`` of a beat sits in bits ``[64k+63 : 64k]``.

**Fragments.** The top holds eight credits for each slice, one for each
window entry, takes one for each fragment it sends and gets one back for
each ``frag_credit`` pulse. ``frag_end`` needs no credit.

**Miss requests.** A slice has at most one request outstanding, from the
cycle it sends ``fill_req_valid`` to the cycle the ``fill_req_credit`` pulse
arrives. A request names the pixel to fill, the victim, whether the victim is
dirty and whether the pixel is read:

============ ============ ==========================================================
read         dirty        what the bank does
============ ============ ==========================================================
1            0            reads the pixel, sends its two beats, returns the credit
                          with beat 1
1            1            the same, and grants the evict, takes its two beats and
                          writes them; returns the credit after both
0            1            grants the evict, takes its two beats and writes them,
                          returns the credit; no fill beat
0            0            never sent: an untouched pixel with a free or clean
                          victim is filled with empty layers inside the slice
============ ============ ==========================================================

``fill_req_read`` is 1 exactly when the pixel has been evicted before in this
tile. Fill beats come in two consecutive cycles, beat 0 first. When the bank
is otherwise idle, beat 0 is at the slice's port 3 cycles after
``fill_req_valid`` (request in cycle 1, arbitration and the beat-0 macros'
address in cycle 2, read in cycle 3, beat 0 at the slice in cycle 4), so the
waiting fragment inserts in cycle 7 after the miss was found in cycle 0. The
grant of a dirty victim leaves the bank with the read of beat 0. Beat 0 of
the evict is at the slice's port 2 cycles after ``evict_grant`` and beat 1 in
the cycle after, since both ports are registered on both sides. The grant reaches the slice's port no later than fill beat 0 of the
same request. ``fill_req_victim`` means nothing when ``fill_req_dirty`` is 0. The victim
stays in its slot until both beats have left. A
pixel's fill never overtakes its evict, because the next request is sent only
after the credit.

**Resolve.** Once every slice with work has reported ``status_drained``, the
top sends each such slice 64 ``resolve_valid`` pulses, one for each local
pixel in order, at most one every ceil(8 / ``RESOLVE_LAYERS``) cycles. If the pixel
lies in the bank, its two beats arrive on ``fill_valid`` and ``fill_data``
with the pulse and in the next cycle. The slice takes the pixel from its
flops if it is cached, from the beats if it lies in the bank, and 0 if it is
untouched. It sends ``result_valid`` with the result within 12 cycles of the
pulse, in local order, clears the pixel's touched bit, tag and dirty bit, and
pulses ``status_resolved`` with the last one. The top has room for every
result that it asks for, so the slice needs no result credit. A slice with no
fragment in the tile gets no pulse and stays gated; the top supplies its
zeros.

``status_drained`` is a level. It rises once the slice has taken
``frag_end`` and holds no fragment, merge, request or evict, and falls in the
cycle of the ``status_resolved`` pulse. A slice takes inputs from the first
cycle in which its registered ``rst_n`` is high.

**Gating.** The slice's outputs hold while its clock is stopped, so every
pulse on an output is 0 again before ``status_busy`` falls, and the top keeps
the root gate open while ``status_busy`` is high, while it sends the slice a
fragment, a beat, a grant, a credit or a resolve pulse and for three cycles
after each of these, and while the core domain is in reset and for three
cycles after it ends. The three cycles cover the slice's input register and
the reset register in the spine and at the slice port.
The top takes ``status_busy`` through a register, so the gate follows it one
cycle late. At every other edge the gate is closed, so a slice whose
``status_busy`` is low takes no clock edge once three cycles have passed
since the last send and since the end of the core reset.

