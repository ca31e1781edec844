Protocol models
===============

Two Murphi models check the fill and evict protocol of Merlin-OIT before
``slice_array_cache`` and ``slice_fill_evict`` are written. The message model
(``model/murphi/fill_evict.m``) checks the requests, grants, beats and
credits between the slices and one bank. The pipeline model
(``model/murphi/slice_pipeline.m``) checks one slice cycle by cycle: the
window, the one-cycle insert, the merge, misses, victim choice and the fill
and evict timing. Both check ownership, data, order and deadlock at the
smallest sizes at which requests collide.

Running the models
------------------

You run both models with ``model/murphi/run.sh``, which is what ``make model``
runs. It needs the Debian package ``rumur``. The script generates each
verifier, compiles it with ``cc -O2 -mcx16`` and runs it on four threads
under a limit of five minutes. It prints a verdict and the state count for
each model and exits non-zero on an error, a build failure or a time-out.
Verifiers, logs and error traces are placed in ``build/murphi/``.

============== ========= ================ ========
model          states    time (4 threads) verdict
============== ========= ================ ========
fill_evict     4,077,949 135 s            pass
slice_pipeline   999,246 71 s             pass
============== ========= ================ ========

Deadlock detection is on in both models (a state with no enabled rule is an
error). Each model also has a liveness property: from every reachable state,
every outstanding request can finish (message model) and the pipeline can
drain (pipeline model). The pipeline model further asserts that the window
never goes 24 cycles in a row without an issue.

Each model was also run once on a scratch copy with a fault planted, and each
fault was found within 30,000 states.

Message model
-------------

Two slices share one bank. Each slice has three pixels of its own and two
slots. A slice inserts into a cached pixel at any time, which makes the slot
dirty, and misses on any pixel that it does not hold. Data is tracked as
fresh or stale: an insert makes every other copy of the pixel stale, and a
fill must return a fresh copy. The bank serves the two slices in any order
and performs one memory access (a read or write of one beat) in each step.

================== ====== ==================================================
parameter          value  stands for
================== ====== ==================================================
slices on the bank 2      4
pixels a slice     3      64
slots a slice      2      3
write slots        2      one evicted pixel, both beats
================== ====== ==================================================

Every message is checked against the state of its receiver. A grant, fill
beat, credit or evict beat that its receiver does not expect is an error.
The model checks that a pixel is held in at most one slot, that the newest
copy of every touched pixel is always in a slot, on the evict bus, in the
bank's write slots or in the macros, that every fill beat is fresh, and that
no read of a pixel is made while an evict of that pixel is on the bus or in
the write slots.

The following rules were decided while writing the model:

* The grant of a dirty victim leaves the bank with the read of fill beat 0,
  never after it. The grant comes first on the way to the slice.
* The bank reserves its two write slots when it grants an evict, and grants
  an evict (alone or with a read) only while the slots are free. The slots
  are freed when both beats have been written.
* The credit of a dirty request returns only when both evict beats are in the
  macros. The slice can then ask for the victim again at once.
* The credit of a clean request returns with fill beat 1.
* ``fill_req_read`` comes from a bit for each pixel that is set when a dirty
  request for it is sent, and cleared only at the end of the tile.

Pipeline model
--------------

One slice is modeled cycle by cycle, with the bank as a fixed-latency
responder that may add up to three stall cycles before it arbitrates a
request. In each cycle the window can take one fragment for any pixel.

================== ====== ==================================================
parameter          value  stands for
================== ====== ==================================================
pixels             3      64
slots              2      3
window entries     3      8
layers a slot      3      8 (the fourth layer starts a merge)
merge pipeline     2      2 cycles
fragments a pixel  6      unbounded
fragments in all   11     unbounded
bank stall         0 to 3 cycles of contention
================== ====== ==================================================

The layers of a slot are reduced to a count, and each half of a slot records
which pixel its layers belong to. A beat carries the count of the array that
it was taken from. The model checks that a pixel is in at most one slot, that
the count of every cached pixel (with its merge in flight) and of every
evicted pixel equals its fragments less its merges, that each pixel's
fragments insert in arrival order, that an insert reads an array whose
halves both hold its pixel, and that both evict beats and both fill beats of
one request come from one array.

The timeline of a miss, with cycle 0 the cycle in which the window finds it,
is as follows (add the bank's stall cycles to every row from cycle 2 on):

===== ==========================================================
cycle event
===== ==========================================================
0     victim chosen, request sent, the victim's tag is dropped
2     bank arbitrates, grant and beat-0 read address
3     evict beat 0 leaves the slot, fill beat 0 read
4     evict beat 1 leaves the slot, fill beat 1 read
5     fill beat 0 written (evict-only request: empty layers written)
6     fill beat 1 written, the waiting fragment issues, clean credit,
      evict beat 0 written in the bank
7     the waiting fragment inserts, evict beat 1 written, dirty credit
===== ==========================================================

The following rules were decided while writing the model:

* The busy bit is set in the cycle that the fragment making the fourth layer
  (the ninth in the block) issues, and cleared in the cycle that the merged
  layer is written back, three cycles later. The window can issue to the
  slot again in the next cycle.
* The victim's tag is dropped in the miss cycle. A fragment for the victim
  then misses and waits for the credit.
* A slot is ready for issue in the cycle that fill beat 1 is written, not
  earlier, so the waiting fragment inserts in cycle 7.
* An untouched pixel with a free or clean victim gets its empty layers at the
  end of the miss cycle and is ready in the next cycle.
* A slot whose fill is pending is never a victim. This follows from one
  outstanding request, since the fill completes before the credit.
* The miss reads the registered dirty bit, so an insert in the miss cycle
  does not turn a clean victim dirty in time.
* The last bank write of an evicted pixel (cycle 7) is three cycles ahead of
  the earliest arbitration of the next request (cycle 10), so the credit may
  leave when beat 1 is received rather than when it is written.

Counterexamples
---------------

Each row is a rule above that was removed in a scratch copy. The model then
failed with the trace given. The last column names the testbench run that
covers the case.

=========================== =============================================== ================
rule removed                trace                                           testbench run
=========================== =============================================== ================
write slot reservation      Both slices evict a dirty victim. The bank      ``dirty_quads``
                            grants both, and the beats of the second evict
                            arrive while the first one's are still waiting
                            to be written, overwriting them.
credit after the write      A slice evicts pixel A, gets the credit when    ``dirty_quads``
                            the beats arrive, misses on A again, and the
                            bank reads A before the pending write (11
                            steps).
grant before fill beat 0    A fill beat reaches a slice whose victim has    ``dirty_quads``
                            not left its slot yet. The slice gets a message
                            it does not expect.
busy set at issue           The fourth fragment issues at t and a fifth at  ``ordering``
                            t+1 before busy is seen. The merged layer comes
                            back at t+3 into a full array.
victim not under merge      A slot under merge is chosen and refilled. The  ``pinned``
                            merged layer is written into the new pixel.
victim without insert       A fragment issues to a clean, untouched slot in ``pinned``
                            cycle t, and a miss in t+1 takes the slot for
                            an untouched pixel. The empty fill overwrites
                            the inserted layer (31 states).
victim without waiting      A miss takes a clean slot in the cycle that a   ``pinned``
                            fragment issues to it. The empty fill lands
                            first, and the insert finds another pixel.
victim tag dropped at miss  A fragment issues to the leaving victim after   ``pinned``
                            the grant. It inserts between the two evict
                            beats, so they come from different arrays.
ready with fill beat 1      The waiting fragment issues with fill beat 0    ``workload``
                            and inserts while beat 1 is still being
                            written.
=========================== =============================================== ================

A dirty victim with an insert in flight is safe in the model, because its
first evict beat leaves the slot no earlier than cycle 3 and the insert lands
in the miss cycle. The rule against an insert in flight is needed for clean victims,
which are refilled with empty layers in the miss cycle.

What the models leave out
-------------------------

The models do not cover the resolve, the end of a tile, resets, the
distributor's credits, the depth order or any arithmetic. A victim is any
slot that the rules allow, which covers every LRU choice. The pipeline model
has one slice and represents contention in the bank by stall cycles. The
message model has no cycle timing. Its evict beats leave the slot as the
grant is taken, and the pipeline model checks that they leave before the
fill beats are written.
