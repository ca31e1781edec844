Merlin-OIT design review
========================

Each row is a fault in the plan that was shown with a concrete case, with its
severity, the fix now in the plan or in the interface specification, and the
test or run that covers it. Rows R1 to R11 come from the review of the first
plan and S1 to S5 from the review of the revised plan. Rows P1 to P5 were
found while the plan was written out as the specification, and rows F1 to
F3 in the implementation.

Testbench runs are those of the top testbench (``+test=NAME``). The fill and
evict protocol model and the slice pipeline model run with ``make model``.
Signoff checks are named as the sign-off command names them. When you change
the architecture, the change is reviewed the same way and its rows are added
here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The four slices of one bank miss in one cycle with dirty victims (a
       2x2 quad with every slot dirty) and send their evict beats together.
       The macro pair takes one, three victims are lost, and a fill of a
       pixel whose evict is still queued reads old layers.
     - blocking
     - One request a slice under a credit, naming pixel, victim and dirty.
       The bank serves each slice in order with one access a cycle to each
       macro pair. Evict beats leave only on ``evict_grant`` and the victim
       stays in its slot until they have left.
     - fill and evict protocol model, ``dirty_quads`` against the reference
       model
   * - R2
     - A slot holds eight layers. F1 issues in t and overflows in t+1, while
       F2 to the same pixel issues in t+1 and inserts into the seven-layer
       array in t+2. The merged layer then overwrites one of the layers.
     - blocking
     - The window counts each slot's layers with the insert in flight and
       marks the slot busy in the issue cycle of the overflowing fragment.
     - slice pipeline model, ``ordering`` (runs of 12 and 16 fragments to
       one pixel), assertion in ``slice_window`` that no insert reaches a
       busy slot
   * - R3
     - The only slot that is neither busy nor filling has just had a
       fragment issued to it. A miss takes it as victim in the same cycle and
       evicts beat 0 before the insert and beat 1 after it, losing the
       fragment and duplicating a layer.
     - blocking
     - A victim has no insert in flight, no fragment waiting in the window,
       no pending merge and no fill in progress.
     - slice pipeline model, ``pinned``
   * - R4
     - From a random start a slice's root gate enable is 0 and the slice
       never samples its synchronous reset. Old window entries insert after
       reset and the slice outputs are unknown in the four-state run.
     - blocking
     - A domain's reset forces every gate of the domain open, root and
       local. The minimum reset length covers the synchroniser, the reset
       registers and the gates.
     - signoff gatesim from random starts, four-state simulation after
       reset, ``reset_core``, ``reset_ring``, ``reset_both``
   * - R5
     - ``result_ready`` is low for 20 or 600 cycles in the resolve. The banks
       keep sending a pixel every four cycles into slices that cannot
       deliver, and pixels are lost.
     - serious
     - The schedule advances only while the collector has room for every
       pixel in flight, and both banks stall together.
     - ``backpressure`` with short and long stalls in the resolve
   * - R6
     - The port reopened when the banks had finished reading while slice 5
       was still compositing cached pixel 63. A fragment of the next tile
       hit the stale tag, or the old touched map made a new fill read the
       previous tile.
     - serious
     - Each slice clears a pixel's touched bit, tag and dirty bit as it
       resolves the pixel and reports its last one. The next tile enters only
       after every slice with work has reported.
     - ``tiles`` (back-to-back tiles whose first fragments hit the last
       pixels of the previous tile)
   * - R7
     - A ring write sets ``greater_nearer``, then a core reset alone clears
       the core copy while a ring-side copy still reads 1. A change of the
       depth order in mid-tile also breaks the sort of arrays already
       stored.
     - serious
     - The configuration lives only in the core domain and resets with it,
       reached through the handshake, with status 1 during a core reset. The
       depth order takes effect at the next tile.
     - ``reset_core`` and ``reset_both`` (ring reads after each reset);
       ``ring`` (depth-order write in mid-tile)
   * - R8
     - Two slices driven at the port's full rate insert every cycle, twice
       their work at full load, and the distributor runs at full rate. Quarter
       load then comes out near 46% of full load.
     - serious
     - Quarter load drives two slices at the full-load rate a slice and mix,
       over a window of the same length. A slice without fragments stays
       gated through the resolve.
     - ``workload``, ``idle`` and ``quarter`` with the power ratio on the
       final netlists
   * - R9
     - With ``cells`` at twice the estimate, the size check (1.5 times the
       setting) passes a 60,000-cell slice that cannot fit the outline.
     - serious
     - ``cells`` is 30,700 for the slice and 22,700 for the top. The check
       then stops at twice the estimates.
     - signoff size at every synthesis
   * - R10
     - The macros draw 4 mW each on top of their Liberty power in about
       5,600 um2 a bank, and no slice drop adds to theirs, yet the top had
       1.8% and the slice 0.6%, three times what a block grid needs.
     - serious
     - 2.0% for the top and 0.4% for the slice (2.4% at full load, 3% at
       1.25 times), with extra straps and feed points over the banks.
     - signoff ir at both levels
   * - R11
     - With ``RESOLVE_LAYERS`` at 1 a tile takes about 512 cycles, which the
       requirements accept, but the goal said 256.
     - minor
     - The goal is 256 cycles at 2 or more and 512 cycles at 1.
     - ``workload`` (``FIGURE resolve_cycles``)
   * - S1
     - A result credit returned to a slice after its root gate had closed
       would be lost. With a stall near the end of a tile, the last credits
       arrive after ``status_busy`` fell, and in the next tile the slice
       waits for a credit that never comes.
     - blocking
     - The slice has no result credit. The resolve schedule in the ungated
       top holds the collector's room. Fill request credits are returned only
       while the top holds the slice's gate open.
     - ``backpressure`` with a stall near the end of a tile and further
       tiles
   * - S2
     - The end of tile could be taken in a cycle that did not take the
       fragments offered with it, so those fragments fell into the next
       tile.
     - serious
     - ``frag_end_ready`` is the same register as ``frag_ready``.
     - ``ordering``
   * - S3
     - A slice sent a second request right behind the first. Both were
       served in consecutive cycles and beat 1 of the first fill met beat 0
       of the second on one bus in one cycle.
     - blocking
     - One request outstanding a slice. The next leaves only after the
       credit.
     - ``dirty_quads``, fill and evict protocol model
   * - S4
     - The ring had no back-pressure and no rule for an access sent before
       the previous response. A request could arrive while the unit sent a
       response and collide with it.
     - serious
     - One access at a time on the whole ring, with the outcome of a breach,
       in the interface specification, section Register ring.
     - ``ring``
   * - S5
     - An untouched pixel misses and its victim is dirty. The only request
       was a fill. The bank read the pixel's address and returned layers
       left there by an earlier tile.
     - blocking
     - ``fill_req_read``, which allows an evict without a fill (read 0,
       dirty 1).
     - ``dirty_quads``
   * - P1
     - Slice 3 is idle when ``rst_n`` rises. Its root gate closes as the
       top's synchroniser releases, while the reset registers in the spine
       and the slice still hold it in reset. The first fragment for slice 3
       opens the gate for one edge, which the slice spends in reset, so the
       fragment is lost and its credit never returns.
     - blocking
     - The root gates stay forced open until three cycles after the top's
       synchroniser releases, and nothing is sent to a slice before it has
       left reset.
     - ``reset_core`` and ``reset_both`` with a transfer to every slice in
       the first ready cycle, signoff gatesim, assertion in
       ``oit_clock_reset``
   * - P2
     - The type of the ring-to-core handshake was open. With a toggle
       handshake, a core reset alone clears the core's toggle while the ring
       node's stays 1. After the reset the core sees a new request and repeats
       the last write.
     - serious
     - A four-phase handshake. The ring node lowers its request when it sees
       the core in reset, and the minimum reset length lets the low request
       reach the core before it leaves reset.
     - ``reset_core`` with the reset start swept over the cycles of one ring
       access
   * - P3
     - The top held a root gate open only in the cycle of a send. A slice
       whose ``status_busy`` is low between its drain and the resolve takes
       each resolve pulse at one edge and gets no edge after the last one,
       so its last result never leaves and the tile never completes.
     - serious
     - The gate stays open for three cycles after any send, which covers
       the slice's input register, its ``status_busy`` register and the
       top's copy.
     - ``tiles`` and ``quarter`` (slices that go idle between tiles);
       assertion in ``oit_clock_reset``
   * - P4
     - The collector's room was not sized. With four beats a bank and slices
       at the 12-cycle result limit, each beat entry is held 17 cycles, so a
       bank starts a beat every 4.25 cycles and the resolve takes about 272
       cycles.
     - serious
     - At least five beat entries a bank, six planned.
     - ``workload`` (``FIGURE resolve_cycles``)
   * - P5
     - With ``RESOLVE_LAYERS`` at 3 the pulse spacing of 8 / 3 cycles is not
       a whole number, so neither the slice nor the schedule has a defined
       rate.
     - minor
     - A pixel takes ceil(8 / ``RESOLVE_LAYERS``) cycles and the schedule
       spaces pulses by the larger of that and 4. Settings 3 and 4 add area
       without shortening the resolve, so the choice is between 1 and 2.
     - ``workload`` at the chosen setting, settings 3 and 4 are not run
   * - F1
     - A tile whose touched slices all sit in one bank (one fragment at
       pixel 511) let the other bank's quads of zeros leave at once, so
       the beat count started one slice latency ahead of the first real
       result and the tile took 266 cycles against 256.
     - serious
     - The collector holds a tile's first beat until its second beat is
       complete too.
     - ``tiles``
   * - F2
     - Synthesis merged the reset synchroniser's test-mode bypass into an
       OA222, which the functional mode's case analysis on ``scan_mode``
       does not cut, so a path from the raw ``rst_n`` pin to
       ``result_valid`` and ``frag_ready`` stayed timed and missed by up to
       316 ps after routing.
     - serious
     - The bypass is built from library cells that the case analysis cuts.
     - sign-off ``slack`` at the top
   * - F3
     - The routed slice's abstract obstructed M1 to M5 only, so the top
       routed M6 over the slices anywhere and its wires shorted into slice
       wires.
     - blocking
     - The abstract blocks M6 but for the tracks the slice's floorplan
       keeps free.
     - sign-off ``lvs`` and ``routing`` at the top
