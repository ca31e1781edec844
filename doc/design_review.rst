Merlin-OIT design review
========================

Each row is a fault in the plan that was shown with a concrete case, with its
severity, the fix now in the plan or in the interface specification, and the
test or run that covers it. Rows R1 to R11 come from the review of the first
plan and S1 to S5 from the review of the revised plan. Rows W1 to W5 were
found while the plan was written out as the specification, and rows F1 to
F19 in the implementation, its runs and the reviews of release 1.0. Rows N1 to N5
come from the review of the release 1.1 plan for metal-only changes, and
rows E1 to E5 from the review of the release 1.2 plan, the first such
change. Rows G1 and G2 come from the review of the release 1.3 plan, the
1 GHz grade, and rows P1 to P5 from the review of the release 1.4 plan, the
low-power build. Rows D1 to D5 come from the review of the release 1.4
drop-in bound after the first build: D1, D2, D4 and D5 are closed by the
build of commit 900eefe, and D3 stays open (run record "Low-power build",
Drop-in repair). Rows
M1 to M9 answer the mutants that the sign-off command's draws left uncaught (slice or top and the mutant's
number), and rows K1 to K4 are faults of this block that the command plants
in a copy of the project (sign-off ``faults``).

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
   * - W1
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
   * - W2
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
   * - W3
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
   * - W4
     - The collector's room was not sized. With four beats a bank and slices
       at the 12-cycle result limit, each beat entry is held 17 cycles, so a
       bank starts a beat every 4.25 cycles and the resolve takes about 272
       cycles.
     - serious
     - At least five beat entries a bank, six planned.
     - ``workload`` (``FIGURE resolve_cycles``)
   * - W5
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
   * - M1
     - Slice 6: the waiting flag of slot 0 leaves out window entries 0 and
       1. A fragment for the oldest slot waits in entry 0 behind a burst
       that issues after a fill, and the next miss evicts that slot, so its
       fragment reads it back. Results stay right, with one more fill and
       evict.
     - minor
     - No change. The bench now predicts the fills of this case and
       compares FILLS and EVICTS with the macro accesses exactly.
     - ``dirty_quads`` (waiting victim sweep, no fill in any of its eight
       tiles), ``selftest-bench``, sign-off ``mutants`` at the slice
   * - M2
     - Slice 8: bit 0 of the product inverted in a transmittance multiply
       of the resolve. The sum is 257 (v f + 128) for 8-bit operands, whose
       low 16 bits are never 0 or 65535, so a change of one never carries
       into the result.
     - none
     - No change. The mutant is equal to the design for every input, which
       all 65,536 operand pairs confirm, but the command's proof does not
       finish within its minute.
     - not observable
   * - M3
     - Slice 15: the stored bit of local pixel 34 is cleared when pixel 42
       resolves instead of 34. Nothing reads that bit in between, since the
       resolve has already taken pixel 34's source and no miss comes before
       the next tile.
     - none
     - No change. The map holds the same bits once the resolve ends.
     - not observable
   * - M4
     - Slice 98: the resolve unit's clock gate is open whenever the slice
       is out of reset, and in reset only while the unit is active. It
       costs power while the slice is clocked and not resolving. The
       registers behind that gate hold their reset values after every
       resolve, so a reset that the gate misses changes nothing.
     - minor
     - No change to the design. The testbench now checks in every slice
       that the gate's enable is low, and that its clock does not rise,
       in each cycle in which the unit is idle and the slice is out of
       reset and out of test. The mutant fails all twelve runs of
       ``tb/run_bench.sh`` at the first idle cycle after reset. Without
       that check, eleven runs of the project's bench also fail on it,
       since the gate is then closed during reset and two registers
       behind it start with Verilator's zero values. The sign-off command's
       bench does not bind the check, so its count still has the mutant.
     - ``tb/resolve_gate_checks.sv`` in every run of ``tb/run_bench.sh``
   * - M5
     - Slice 103: a slot taken for a pixel that is read back is cleared as
       if the pixel were untouched whenever its victim is free or clean.
       No such request occurs: a read needs an evict earlier in the tile,
       so all three slots are in use, and a used slot becomes a victim only
       after its waiting fragment has written it.
     - none
     - No change.
     - not observable
   * - M6
     - Top 17: the hold count of each root gate steps between 3 and 2 and
       never ends, so every slice clock runs from its first send to the
       next reset. Only power changes.
     - minor
     - The interface specification, Slice ports, Gating, now states that
       the gate is closed at every other edge. The root gate checks test
       both directions in every local run. The sign-off bench may not read
       inside the block, so the command still counts the mutant as a
       survivor.
     - root gate checks of ``tb/run_bench.sh`` (``workload`` and ``tiles``
       fail), ``selftest-bench``
   * - M7
     - Top 21: slice 3 never clears its touched map. The map is read only
       where a tile's end finds it empty, and a slice that is sent an end
       has been sent a fragment of that tile, which touched a pixel.
     - none
     - No change.
     - not observable
   * - M8
     - Top 90: bank 1 never clears its evicted bits, so every later resolve
       reads pixels of earlier tiles again and the slices drop the beats.
       Only power changes.
     - minor
     - No change. The macro accesses of each tile are now judged in the
       bench: no read before the tile's own evict of that pixel, and as
       many single resolve reads for each slice as it has touched pixels
       beyond its three slots.
     - every run (the bank maps never cleared fail eight of twelve),
       ``selftest-bench``, sign-off ``mutants`` at the top (``pinned``)
   * - M9
     - Top 97, set aside by the command: the clock gate of bank 1's evict
       beat 1 register is always open, so the write data of macros 2 and 3
       follow the evict bus while idle. Only power changes.
     - minor
     - No change. The macro checks judge enables, addresses and the order
       of accesses, not data pins while a macro is idle.
     - not observable
   * - K1
     - An insert that reads its slot as it was one cycle earlier loses the
       layer of a fragment that reached the same pixel in the cycle before,
       and misses a fill that has just ended.
     - blocking
     - None needed: the fault is planted.
     - every run but ``idle``, sign-off ``faults`` at the slice
       (``stale_insert_array``)
   * - K2
     - Macros enabled and clocked in every cycle read in cycles that access
       nothing, at about 2.3 mW each by their Liberty view.
     - minor
     - None needed: the fault is planted.
     - macro checks of every run, ``selftest-bench``, sign-off ``faults``
       at the top (``macro_always_enabled``)
   * - K3
     - The acknowledge of the ring handshake crosses into the ring domain
       through one flop, which also feeds the ring stop's logic, so a
       metastable value can reach the response.
     - serious
     - None needed: the fault is planted.
     - sign-off ``crossings``, in sign-off ``faults`` at the top
       (``one_flop_ack_sync``) on the resynthesized top
   * - F4
     - The layout stages held clock paths to 60 ps of slew, but the
       constraints handed to the chip stated no clock transition, and only
       the registers' clock pins were measured, at TT. A tree that met the
       limit at its leaves could exceed it at a clock gate's output at SS.
     - serious
     - Both levels' SDC of both modes set 60 ps on every clock path, and the
       plan states it at every corner.
     - own check ``check-clock-slew`` (every tree pin of each level and of
       the flat block, at SS, TT and FF, in both modes), ``selftest-clock-slew``
   * - F5
     - The bump array began a quarter pitch in from the die edge's
       remainder, so the east column of VDD pads reached 6.1 um past the
       block outline.
     - serious
     - The floorplan centres the array on the positions at which a whole
       pad fits the die.
     - run record "Bump array centred", the bump table of ``make handoff``
   * - F6
     - The ECO stage read the parasitics for each corner only, so the shift
       mode was timed without wires and showed hold misses of up to
       -5.4 ps that did not exist, and it repaired without comparing the
       result with the routed level.
     - serious
     - The ECO's decisions are planned from the routed reports, each plan is
       timed again and kept only where it mends its own kind of miss and
       makes none worse, and the nets before and after are compared.
     - ``eco-selftest``, run record "ECO trial"
   * - F7
     - The finishing stage wrote the final database and DEF after
       extraction, which may drop the router's patches from the database.
     - minor
     - The final database, DEF and netlist are written before extraction.
     - sign-off ``routing``, ``drc`` and ``lvs`` of both levels
   * - F8
     - The chip routes its own buses over the block, but the block's
       abstract obstructs M1 to M9 over its whole outline, and the top
       itself routes on M7 and on the M6 tracks that the slices keep free.
     - serious
     - Closed against the layer plan of the specification: slices route M1
       to M6 and leave one M6 track in three to the top, the top routes to
       M7, and M8 and M9 carry power, so no track over the block is left to
       the chip. An earlier sentence that offered the chip M7 and the
       slices' free M6 tracks was wrong. The integration notes state the
       plan, and the chip routes round the block.
     - integration notes, Routing over the block; sign-off ``routing`` at
       both levels (``routing.top_layer``)
   * - F9
     - The top's drop analysis counts each slice at the power of the
       slice's own full-load run, but in the block's full-load window the
       busiest slice draws about 3.7% more.
     - minor
     - The top's analysis now takes every slice at the busiest slice's
       power in the block's full-load window, through the sign-off
       command's power setting for a hardened block. ``make handoff``
       writes the setting from its power run, and sign-off compares the
       committed copy with it.
     - sign-off ``ir`` and ``rebuilt`` at the top
   * - K4
     - A slice pin placed on an edge away from the spine leaves its top net
       to run round the slice, through a channel of 6 um, and past the
       neighbouring slice's pins.
     - serious
     - None needed: the fault is planted.
     - floorplan check ``check-floorplan-slice``, in sign-off ``faults`` at
       the slice (``slice_pin_off_spine``)
   * - F10
     - The top's global route exceeds the capacity that the router plans
       with where the slices' fill and evict buses cross the banks: each bank
       channel faces one access pair, so every bus bit needs both channels.
       An ECO or a derivative that adds wires there may not route.
     - serious
     - Open: pairing each channel with one half of both beats halved the
       overflow in one build but not in the release build, where it cost
       62 ps of setup, so it was left out. Release 1.1 is 129 tracks over
       on the first pass (release 1.0: 160).
     - run records "Top congestion" and "Spare groups", the global route of
       every top build
   * - N1
     - The mean core clock arrival is 528 ps at SS and 287 ps at FF, so a
       hand-off budget written as one number is 241 ps off at the other
       corner and hides hold misses at FF. A budget written against an
       internal reference pin names a pin that the Liberty views lack.
     - serious
     - One hand-off SDC for each level, mode and corner, with every port
       budget resolved as sign-off applied it at that corner and no path or
       internal pin. ``make handoff`` times each with the package's netlist,
       SPEF and Liberty and compares the worst slack of each port group
       with sign-off's.
     - ``handoff-timing``, ``selftest-handoff-timing``
   * - N2
     - A kept spare flop stops the tree builder, a spare flop with its
       clock pin tied fails the clock slew check, and a metal-only change
       that uses one must add a stub to a sized leaf net at 57 of 60 ps.
     - serious
     - Spare flops are not kept. Each is joined before the tree is built
       to the gated clock net that has a register nearest to its group, with
       D, SE and SI tied, so the tree treats it as a sink. Only
       combinational spares and tie cells are kept.
     - ``check-clock-slew`` and sign-off ``clocks`` at both levels,
       ``check-spares``
   * - N3
     - A spare flop keeps its name when a metal-only change uses it, so a
       check that excuses spares by name passes a functional flop that is
       on no chain.
     - serious
     - The own checks tell a spare by its connections alone (every output
       unloaded), report spare flops apart, and fail a flop that drives
       anything and is on no chain.
     - ``check-scan``, ``check-gating``, ``check-spares``,
       ``selftest-scan-spares``, ``selftest-gating-spares``
   * - N4
     - The top's layout moves with the placement seed, so a rebuild after a
       tool or input change can differ from release 1.1, and a check
       against that rebuild passes while the new masks no longer fit the
       released base layers.
     - serious
     - The release records the SHA-256 of each level's final DEF and GDS,
       the hand-off carries the DEF, and a rebuild is checked against the
       record before any metal-only change.
     - ``check-masks``, ``selftest-masks``
   * - N5
     - With no spares in the bands above and below the banks, a cell at the
       slice edge above the gap between macro pairs is about 35 um from the
       nearest site outside the band, and its fix would route through the
       band that is already over capacity.
     - serious
     - A group sits above and below each gap between neighbouring macros
       of a bank (both channels and the gap between the pairs), no other
       group sits in the bands, and the top's first global route is held to
       no more overflow than release 1.0 (129 against 160 tracks).
     - ``check-spares`` at the top, the global route of every top build
   * - F11
     - The top's clock trees reached 57.0 ps of the 60 ps limit at SS,
       behind the bank and distributor gates, where the slice keeps 10 ps.
     - minor
     - The top's trees are built to 45 ps, and clock gates of more than 128
       registers at both levels are ICGx2, which the spare flops made
       necessary in the slice. The worst tree pins at SS now read 43.8 ps
       in the top and 47.8 ps in the slice.
     - ``check-clock-slew`` at SS, TT and FF, sign-off ``clocks`` at both
       levels, run record "Spare groups"
   * - F12
     - The ID register's value is folded into the read logic, so no
       metal-only release can show itself to software.
     - serious
     - The ID register's low byte is a revision field, each bit driven by a
       kept tie cell beside a tie cell of the other value. This is an RTL
       change after freeze, made for this review.
     - ``+test=ring`` and the reset runs, sign-off ``rtl`` and ``equiv`` at
       the top, ``check-spares`` (revision pairs)
   * - F13
     - A change that needs a new slice port cannot be made in metal,
       because the slices are one hardened layout with fixed pins.
     - minor
     - Stated in the integration notes.
     - none; integration notes, Metal-only changes
   * - E1
     - With the flag and ``REVISION`` 8'h12 written into the top's RTL,
       "rebuild release 1.1 from committed files" synthesises the 1.2
       logic, the placement moves, the DEF and GDS differ from the
       recorded checksums and the ECO stops before its first edit. The
       resynthesis for equivalence would also overwrite the netlist of the
       release 1.1 configuration.
     - serious
     - ``rtl/``, ``tb/`` and the model stay at release 1.1. The change is
       ``eco/merged_flag.patch``, which make applies to a copy in
       ``build/eco/src``, and the ECO has its own sign-off configuration,
       ``merlin_oit_eco``, with the same limits and a ``frozen`` table.
     - ``make eco-start`` (checksums before the first edit), sign-off
       ``frozen``, ``rtl`` and ``equiv`` of ``merlin_oit_eco``, run
       record "Release 1.2 ECO"
   * - E2
     - The ring stop holds write, register number and data after an access,
       so a clear decoded from them alone stays true in every later core
       cycle. A merge after a clear then sets the flag for one cycle and
       the next cycle clears it, and a lossy tile reads as exact.
     - serious
     - The clear is the served-access strobe (synchronised request,
       acknowledge not yet given) with write, register 2 and data bit 2.
       The layout taps a net that already carries the strobe.
     - ``+test=ring`` (merges one to twelve cycles after a clear), sign-off
       ``equiv`` and ``rtl`` of ``merlin_oit_eco``
   * - E3
     - The ``MERGES`` counter's gate misses a clear with no merge pending,
       and the answer register's gate misses merges, so neither leaf can
       clock the flag.
     - serious
     - The flag is clocked by the ungated ``clk`` of ``oit_registers``. The
       used spare flop's clock pin moves in metal from its gated spare leaf
       to the leaf of the merge sum registers.
     - ``+test=ring`` (clear with no merge pending), sign-off ``equiv``
       (clock gates proved as enables) and ``clocks``
   * - E4
     - An incremental detailed route can move wires of untouched nets, a
       clock trunk among them. A list of changed layers from the stage's
       log would leave such a layer out, and the fab would reuse its
       release 1.1 mask.
     - serious
     - The router sees every other net as fixed special wiring, and only
       the planned nets are routed. A layer-by-layer comparison of the
       final GDS with release 1.1's lists the changed layers, and the
       ``frozen`` table keeps all other metal and via layers.
     - ``make eco-masks`` (``eco/layers.py``), sign-off ``frozen`` of
       ``merlin_oit_eco`` (M7 to M9 and V6 to V9 unchanged)
   * - E5
     - The ring section said that a write answers with the register's value
       after the write, and the plan said before. With a merge in the
       clear's cycle the two readings give different data.
     - serious
     - A write to ``STATUS`` answers with the value before the write,
       stated as an exception in the ring section. One clearing write is a
       driver's read and clear.
     - ``+test=ring`` (answer of the clearing write, and a merge in the
       clear's cycle)
   * - G1
     - The 1 GHz grade needs SLVT in repair, more grid metal, new pin
       starts and other macro places, all set in the top's settings and
       floorplan script, on which the released top depends. Edited there,
       the rebuilt 800 MHz top no longer matches its checksums. Run as a
       level of its own, the grade's top got no top grid, because the grid
       script chose its branch by the level name.
     - serious
     - Each grade level has settings, outline and constraint files of its
       own, which source the 800 MHz settings and change what the grade
       needs. The stages take the design's name and the settings' name
       apart, the grid picks the upper straps by the level's hardened
       blocks, and the floorplan script takes its options from the
       settings. The released files stay byte for byte, and a commit that
       changes ``flow/``, ``constraints/``, ``tools/`` or ``eco/`` lands
       after a rebuild of the 800 MHz grade passes ``make check-masks``.
     - ``make check-masks`` on rebuilds of the 800 MHz grade from commits
       f370960 and 5fc11f3 (6 files), sign-off ``grid`` of
       ``merlin_oit_1ghz``
   * - G2
     - The port budgets count from the port registers' mean clock arrival
       (about 604 ps at SS), which does not scale with the period. At
       1.00 ns the period falls by 250 ps but the input delays by only
       125 ps (results) and 112 ps (fragments), so on the released
       structure ``result_ready`` to the collector's data gate enable falls
       to about -31 ps and the fragment inputs to about -25 ps.
     - serious
     - The grade's top is synthesized with LVT, RVT and SLVT and its
       repairs may use SLVT, so these paths take SLVT and sizing. A skid
       register at the result port is the named grade-only RTL change if
       the routed grade still misses.
     - sign-off ``slack`` and ``sdc`` of ``merlin_oit_1ghz``, run record
       "1 GHz grade"
   * - P1
     - The chip's port budgets count from the block's own mean clock
       arrival at its port registers, which the hand-off constraints turn
       into plain numbers (518.11 ps early and 604.13 ps late at SS in
       release 1.2). A new placement and tree move it and the port arcs
       with it, yet the build's own port budgets, its hand-off comparison
       and a LEF comparison all pass. The top placed anew in the build's
       first attempts read the late arrival 18.7 ps earlier at SS, and port
       arcs up to 142 ps worse (``result_data``), 306 ps on the scan ports.
     - serious
     - Drop-in checks against release 1.2's views: the core clock's early
       and late arrival within 5 ps at SS and FF, every port arc of the
       block's timing models at SS, TT and FF no worse by more than 5 ps,
       no input capacitance more than 10% higher, and the LEF pins,
       outlines and bump map equal. The build's top is release 1.2's
       routed top with its repair buffers taken out off the port paths and
       the clock trees, and repaired (``flow/recover.tcl``), so that its
       port paths, scan stitch and trees stay as released. The arrival,
       pins, outlines and bump map pass; the timing models still fail on
       the scan ports of the chains through the re-placed slices (up to
       74.7 ps) and on five functional port groups (up to 13.1 ps), which
       stays open.
     - ``make check-dropin``, ``make selftest-dropin``, run record
       "Low-power build"
   * - P2
     - The slices' trees are already built to 60 ps (47.8 ps reached) and
       the top's to 45 ps for the root gates, so the slew lever is nearly
       empty and spends the margins: the same settings reached 56.3 ps in
       the 1 GHz slice.
     - serious
     - Clock slew at most 55 ps at SS on every tree pin of both levels, and
       the top's root gates at most 50 ps, are targets of the build,
       measured on every attempt. Slew is not a lever: a slice tree built
       to 55 ps drew 0.45 mW more on the released placement.
     - own clock slew check with ``CLOCK_LIMIT_PS=55`` and
       ``GATE_LIMIT_PS=50`` (``make own-checks-lp``), ``make
       selftest-clock-limits-lp``
   * - P3
     - The 10% target rested on a misreading of two run records: the
       placed estimate had no wire at all, and release 1.1's record put
       only the top's 0.63 mW rise to the trees and larger gates. At TT
       leakage is negligible, so Vt and sizing return almost nothing.
     - serious
     - The first step splits each level's power on the released databases
       into clock network, register clock pins, registers, logic and
       repair buffers by unit, hold and scan-stitch buffers, spares and
       signal wire, and names the three largest recoverable consumers; the
       changes follow from it.
     - ``make power-split``, run record "Power split of release 1.2"
   * - P4
     - An RTL change leaves the drop-in's "same function" unproven: the
       sign-off command's ``equiv`` and ``rtl`` checks compare the build
       with its own RTL, and a finer enable that changes a register's next
       state fails a comparison with release 1.2's RTL by construction.
     - serious
     - The build's one RTL change (``lowpower/data_gates.patch``) only adds
       clock gates whose enables keep every register's next state: a gate
       on an existing load enable, or the released enable with a
       difference between the register's next value and its value. The
       build's slice configuration names release 1.2's RTL as its design,
       so its ``rtl`` check compares the build with release 1.2. It
       proves 10,824 of 11,133 compare points; the other 309, on the
       resolve unit's colour arithmetic, rest on 20,000 random cycles, as
       in release 1.1's slice (307 of 11,109). No change that alters a
       register's value where it is unused was made.
     - sign-off ``rtl`` and ``equiv`` of ``merlin_slice_lp``, ``make
       lp-bench`` (release 1.2's testbench on the build's RTL)
   * - P5
     - The slice's worst path reads +34.0 ps alone but +18.7 ps in the flat
       block, so a slice repair that spends its own slack breaks flat
       timing, which only the flat check sees.
     - serious
     - The build is judged on flat timing, recorded for every attempt; the
       power-priced repair keeps the flow's setup aim and margins as
       released.
     - own flat timing check of ``make own-checks-lp``, run record
       "Low-power build"
   * - D1
     - One 5 ps bound on every port arc cannot hold on the scan ports of
       chains 0 to 31, which start and end on slice flops and fan out
       through the slice's scan enable tree. The slice placed anew for its
       power moved ``scan_out``'s early clock to output by up to 74.7 ps,
       ``scan_en`` setup by 56.4 ps and ``scan_in`` hold by 30.2 ps at SS.
       Keeping the slice as an ECO of release 1.2's would leave the top
       alone to recover about 4%.
     - serious
     - The bound is set by port and side (plan, Drop-in, corrected after
       the first build). The functional ports, ``scan_en``, ``scan_mode``
       and the hold side of ``scan_in`` and ``scan_out`` stay within 5 ps
       at SS, TT and FF. The setup side of ``scan_in`` and ``scan_out``
       must meet the published shift-mode budgets with positive slack at
       SS and FF, and each arc's change is listed with the slack left.
     - ``make check-dropin`` (its rules by port and side), the scan setup
       table of the integration notes (Taking the low-power build)
   * - D2
     - The top's own chains 34 to 37 miss the hold bound too:
       ``scan_in[34]`` hold 16.5 ps worse at SS and 7.2 ps at FF,
       ``scan_out[35]`` to ``scan_out[37]`` early by 12.6 to 14.9 ps at SS.
       The check printed its first 20 failing entries in pin order, all
       functional, and its log hid these.
     - serious
     - The drop-in check reports the worst change for every port and arc
       class. The top's scan paths are mended together with the slices'.
     - ``make check-dropin``, run record "Low-power build"
   * - D3
     - The recovery keeps the cells on the port nets but not their routes,
       and no clock net at all. The router moved wires on and beside the
       kept nets (2.3 fF more on a net of ``result_data[1]``) and the
       leaves over port registers gained up to 3.9 ps, so ``result_data``
       clock to output moved by 13.1 ps at SS, ``frag_valid`` hold by
       10.8 ps and ``ring_in_data[12]``'s capacitance by 10.5%.
     - serious
     - The recovery keeps the route and the neighbouring wires of every
       port net, and the arrival of the clock leaves over port registers
       as well as their cells. Open: keeping the neighbours brought the
       arcs within a few ps but kept their buffers, over the power target
       or release 1.2's idle power; the router's first nets and blockages
       beside the port nets moved the clock arrival 6.6 ps instead. The
       build keeps the cells and routes alone, then trims each functional
       port that is more than 4 ps worse by swapping buffers or inverters
       on its own paths between LVT and RVT (``flow/port_trim.tcl``). Open:
       ``frag_pixel[0]``'s hold stays up to 5.18 ps worse at SS (55 table
       entries), and ``ring_in_data[12]``'s capacitance 10.59% higher, which
       ``signoff/pending``, the README and the integration notes list.
     - ``make check-dropin``, run records "Low-power build" and
       "Functional port trim"
   * - D4
     - ``scan_en`` has no published budget, because both modes' hand-off
       constraints hold it constant, and no check. Its setup arc (about
       2.5 ns at SS, 56.4 ps worse in the first build) still times every
       change between shift and capture, and a chip's scan enable is a
       high-fanout net across the die.
     - serious
     - ``scan_en`` and ``scan_mode`` arcs are bounded at 5 ps on both
       sides, to both clocks, at SS, TT and FF. A faster scan enable tree
       costs only leakage in the functional mode, and it is counted in the
       power figures.
     - ``make check-dropin``
   * - D5
     - The parasitics behind the scan verdicts disagree with sign-off: the
       package reads the top's scan-input setup slack 21.3 ps below
       sign-off at SS in both modes (286.6 against 308.0 ps in the
       functional mode), where release 1.2 differed by 12.5 ps. The
       hand-off timing comparison was not among the build's own checks,
       and the release run passed it by.
     - serious
     - The hand-off timing comparison (20 ps a port group) is one of the
       build's own checks, so a difference beyond 20 ps fails the build.
     - ``make handoff-timing-lp`` in ``make own-checks-lp``, the cause in
       run record "Low-power build"
   * - F14
     - Software cannot tell whether a tile's results include merged,
       approximate pixels without reading ``MERGES`` before and after.
     - minor
     - ``STATUS`` bit 2 ``merged``, added in release 1.2 by a metal-only
       change of the top, an RTL change after freeze made as a patch in
       ``eco/``. ``ID`` reads 0x4D4F0012.
     - ``+test=ring`` on the patched testbench, sign-off of
       ``merlin_oit_eco`` (open on the goals ``cells_added`` and
       ``cells_removed``, which count the swapped revision ties and which
       the ``frozen`` table's ``except`` was seen not to reach)
   * - F15
     - The spare check paired each revision bit with the nearest tie of the
       other value, so two bits could share one partner and a release
       could pass with a bit that no metal change can flip.
     - minor
     - Each bit is matched one to one with an unloaded partner within
       5 um, and used spares are counted against the released DEF.
     - ``check-spares``, ``selftest-spares`` (shared and missing partner)
   * - F16
     - A metal change that taps a net for a new load slows that net's own
       paths. The first release 1.2 stage took the flag's reset straight
       from the reset net nearest the flag (``net39513``), whose one load
       leads to the ``DROPPED`` counter, and the hand-off timing comparison
       missed by 22.7 ps on the shift-mode core resets.
     - minor
     - The reset goes through a spare buffer beside the reset net that it
       taps, so that net gains only that input, and further spare buffers
       carry it on in stretches of at most 100 um, which keep its slew
       under the library's limit. With the flag set by tile the tap is
       ``net22879``, 6.4 um from ``spare_34_buf``, and ``tile_done_q`` is
       carried the same way.
     - ``make handoff-timing`` (182 of 182 groups), sign-off
       ``electrical`` of ``merlin_oit_eco``, run records "Release 1.2 ECO"
       and "Merged flag by tile"
   * - F17
     - The ``merged`` flag had no tile boundary. It was set as ``MERGES``
       counted, and the distributor takes the next tile's fragments before
       the collector has sent the tile's last beats, so the next tile's
       merges set it before the driver's clear of the earlier tile arrived.
       A tile without merges read bit 2 set, and the next tile, with four,
       read it clear.
     - serious
     - The registers keep a tile's merges until the tile ends, hold them
       for the resolved tile, and set the flag when ``TILES`` counts that
       tile (interface specification, Registers). The change is
       ``eco/merged_by_tile.patch``, made in metal on the 800 MHz top and
       carried by the 1 GHz grade's and the low-power build's tops.
     - ``+test=merged_tiles`` (also within ``+test=merged`` and
       ``+test=ring``), which fails on the release 1.2 RTL; the tile order
       checks of ``tb/run_bench.sh``; sign-off of ``merlin_oit_eco``,
       ``merlin_oit_1ghz`` and ``merlin_oit_lp``, run records "Merged flag
       by tile" and "Registered tile_done"
   * - F18
     - The tile flops of F17 took the layer store's ``tile_done``, logic of
       the same cycle (the schedule's end and the resolve mask). In metal
       it could reach them only through spare buffers on M2 to M5 between
       kept wires across the band between the banks, at 157 and 172 ps a
       stage, and setup at SS missed by 0.27 ps in sign-off and 32.0 ps in
       the flat timing.
     - serious
     - ``tile_done`` is registered beside the layer store
       (``tile_done_q``, in ``spare_37_flop`` on the 800 MHz top), and the
       tile flops take the registered copy, so the wire has a whole cycle.
       The distributor keeps the unregistered ``tile_done``. A merge in the
       cycle of ``tile_done_q`` is still the ending tile's, and a tile's
       last beat is counted after its ``tile_done_q``.
     - the tile order checks of ``tb/run_bench.sh``, which fail a merge in a
       ``tile_done_q`` cycle and a count in a tile's own ``tile_done_q``
       cycle and were seen to fail on four faulty copies; sign-off
       ``slack`` of ``merlin_oit_eco`` and ``make eco-own-checks`` (flat
       timing), run record "Registered tile_done"
   * - F19
     - The slice's abstract carries metal obstructions but no cut shapes.
       The low-power build's slice reaches ``evict_data[139]`` from its M5
       pin by a V5 of its own on the M6 track inside its edge, and the top
       dropped its own V5 onto the same pin on the free M6 track beside it:
       two V5 pairs 32 nm apart across the cuts' short edges, where the
       kit's rule is 33 nm, in slices 0 and 7 of the top of commit
       8cf27dd. Sign-off's layout deck reads a sample of windows of the
       die and passed it.
     - serious
     - A stage after the trim (``08_cuts``, ``flow/cut_clear.tcl``) places
       the slice's V4 and V5 cuts within 0.2 um of its outline, read from
       its GDS, on the eight slices, and routes again every top net with a
       cut closer than the rule to one of them, with those cuts as
       blockages. An own check measures every cut of V2 to V9 over the
       whole final GDS of each configuration.
     - ``make check-cuts`` in the own checks of every configuration and
       ``make selftest-cuts``, whose case with a turned block fails as the
       top of commit 8cf27dd did; run record "Cut clearance at the slice
       pins"
