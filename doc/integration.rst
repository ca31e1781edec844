Merlin-OIT integration notes
============================

Merlin-OIT is delivered as one hard block, ``merlin_oit``, that the GPU top
places sixteen times, once for each render-backend cluster. This page lists
what you receive and what the block expects of the chip around it. Port
behaviour is in the interface specification and the design in the plan.

Deliverables
------------

``make handoff`` collects the views into ``build/handoff/``. None of them is
committed, since every one is rebuilt from the repository.

======================== ============================================================
view                     contents
======================== ============================================================
GDS                      ``merlin_oit.gds`` with the slice's own GDS merged in, and
                         ``merlin_slice.gds``
LEF                      abstracts of the block and of the slice, with routing
                         obstructions and the free M6 tracks of the slice
Liberty                  timing views of the block at SS, TT and FF, each written in
                         a session with only that corner loaded
netlist                  the final Verilog netlists of both levels
SPEF                     extracted parasitics of both levels
SDC                      ``constraints/merlin_oit.func.sdc`` and ``.shift.sdc``
bump map                 the VDD and VSS bump positions of the block's power grid
power                    full-load, idle and quarter-load power with the activity
                         of the three testbench runs
======================== ============================================================

Figures that rest on the SRAM's typical-only Liberty are estimates, and the
timing views derate the macro by 10%.

Placement and routing over the block
------------------------------------

The block's outline is 378.7 x 260.3 um. Fragment ports, clocks, resets, the
ring and scan ports are on the west edge, facing the rasterizer, and the
result port is on the east edge, facing the ROP cache. The block routes
signals up to M7. M8 and M9 carry the block's power straps and are fed from
VDD and VSS bumps on a 50 um array over the whole block, so the chip should
not route its own signals on M8 and M9 over the block. Inside each slice the
block leaves one M6 track in three free; the chip's buses that cross the
block use M7 and those tracks.

Clocks and resets
-----------------

``clk`` runs at 800 MHz in the functional mode and 100 MHz in the scan shift
mode. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. The block
balances its own tree from each clock port, so the chip delivers each clock
to its port with the skew budget of the surrounding blocks. ``rst_n`` and
``ring_rst_n`` are asynchronous, active low, and synchronised inside; each
must stay low for at least 16 ``ring_clk`` cycles with both clocks running.

Timing budgets
--------------

The block assumes that the fragment inputs arrive 560 ps after the clock edge
and that ``frag_ready`` and ``frag_end_ready`` are needed 560 ps before it,
that the result outputs are needed 625 ps before the edge and
``result_ready`` arrives 625 ps after it, and that the ring ports have 4 ns
outside each way. Every port is driven and loaded as by a BUFx2 and 5 fF.

Test
----

The block has 40 scan chains: four through each slice (chains 0 to 31),
seven in the top's core domain (32 to 38) and one in the ring domain (39).
Each chain runs from ``scan_in[n]`` to ``scan_out[n]``, holds at most 1,000
flops and shifts at 100 MHz with ``scan_en`` and ``scan_mode`` high. The
chains of the core domain shift on ``clk`` and chain 39 on ``ring_clk``.
Since the scan flops of the library have only an inverted output, a chain
inverts its data once for each flop, and the test program must allow for it.
