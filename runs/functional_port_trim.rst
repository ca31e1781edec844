Functional port trim
====================

The low-power build's top is recovered from the 800 MHz top with
``tile_done`` registered (run record "Registered tile_done"). That
recovery moved its functional port arcs further from release 1.2's than
the recovery of the top before it: 1,323 table entries more than 5 ps
worse, the worst by 15.15 ps, where the build of commit 4c5e276 had 1,278
entries and 10.26 ps. A new stage after the scan stage, ``08_trim``
(``flow/port_trim.tcl``), now trims each functional port's arcs back by
swapping buffers and inverters on that port's own paths between LVT and
RVT. The figures of this record come from the builds in the working
checkout of commits a1265c1 and fae31c1 and from the release run of commit
f879747 (Runs).

.. image:: functional_port_trim_lp.png
   :width: 480

The routed top of the build, drawn from its final DEF. The trim changes
no cell's place and no wire, so the drawing equals that of the top before
it (run record "Registered tile_done").

Cause
-----

The recovery keeps the cells and routes of the port paths and the clock
nets over the port registers, and takes out 30,787 repair buffers
elsewhere, repairs and routes the changed nets again. A kept net's route
stays as it was, but the wires beside it do not, so its coupling moves in
both directions. Two paths, read with the models' constraints at SS on the
final netlists and SPEF of release 1.2 and of the build (``sta``, one
corner):

* ``result_data[49]``, late clock to output, 14.6 ps slower
  (848.49 against 833.87 ps at the port). The clock reaches the register
  2.7 ps later; the rest is the net after ``rebuffer2119``, whose route is
  drawn exactly as in release 1.2, but whose capacitance rose from 7.06 to
  10.91 fF, its coupling from 2.53 to 7.60 fF. Two new repair buffers of
  the recovery, ``load_slew2875`` and ``load_slew2876``, drive 97 um wires
  on M5 on the two tracks beside the net's 29.6 um M5 wire. The buffer's
  stage went from 58.5 to 63.0 ps and the wire after it from 4.7 to
  7.7 ps.
* ``result_last``, early clock to output, 9.1 ps quicker (826.60 against
  835.68 ps). Its nets lost neighbours that the recovery took out:
  ``load_slew15802``'s output from 6.41 to 4.69 fF, ``rebuffer15617``'s
  from 3.98 to 3.21 fF, ``load_slew17368``'s from 4.98 to 4.59 fF.

Each port's tables moved by the same amount at every entry (within 0.1 ps
on most ports), so a port's change is one figure a corner and edge.

The trim
--------

The stage reads release 1.2's arcs of all 469 functional ports at SS and
FF, at one point of the tables (20 ps edges, 5 fF load), as the scan stage
reads the scan ports' (``flow/port_arcs.tcl`` with ``PORT_LIST`` set to
``TRIM_PORTS``), and the build's own on the extracted wires. For each port
more than 4 ps worse, worst first, it tries each buffer or inverter that
lies on that port's own paths alone and has a twin of the other flavour,
and takes the swap that leaves the port's worst arc, over both sides, both
edges and both corners, the least, if it betters it by 0.5 ps or more; up
to three swaps, and where no single swap betters a port, the best pair.
The twins share footprint and pins, so no cell moves and no wire changes:
the NETS section of the stage's DEF equals the scan stage's, and its
COMPONENTS differ in the masters' flavour alone. Registers, clock gates,
the tree and the cells on a port's own net are never swapped: a cell that
an input port drives shows its capacitance at the port, and the buffer that
drives an output port has a delay that follows the port's load. A first build
of the stage swapped ``result_data[68]``'s output buffer, which bettered
its worst arc by 9.2 ps at 5 fF, and its early arc then came 58.6 ps sooner
at 92 fF in the models; the stage now leaves those cells out.

Swapped: 38 cells on the paths of 35 ports (33 from RVT to LVT, 5 from LVT
to RVT; 23 INVx1, 4 INVx2, 7 BUFx2, 3 BUFx3, 1 BUFx4), in
``build/merlin_oit_lp/reports/08_trim_swaps.tsv``. The stage's own reading:

::

    trim: before, 43 of 469 ports more than 4.0 ps worse than the release, worst result_data[49] by 15.90 ps
    trim: after, 8 of 469 ports more than 4.0 ps worse than the release, worst frag_pixel[0] by 5.17 ps

The eight that it could not better: ``frag_pixel[0]``, ``frag_valid[1]``
and ``frag_depth[20]`` hold, whose paths hold RVT hold buffers alone,
which a swap can only make quicker; ``frag_ready[0]`` to ``frag_ready[3]``
and ``frag_end_ready`` (4.35 ps), whose paths share every cell; and
``result_data[2]`` (4.27 ps), where no swap or pair of its five candidates
betters it by 0.5 ps. The resets ``rst_n`` and ``ring_rst_n`` are trimmed
on their setup side alone, since their hold side is a false path
(asynchronous inputs into synchronizers). A first build of the stage also
judged ``rst_n``'s hold side, 5.40 ps worse at its point, and found no swap
for it, so that its swaps were the same 38.

Figures
-------

``make check-dropin`` on the build's package against release 1.2's views,
before (the views of commit 7b37f5b) and after the trim:

=================================== ================== ==================
figure                              before             after
=================================== ================== ==================
functional entries over 5 ps        1,323              55
  at SS, TT, FF                     843, 432, 48       55, 0, 0
worst functional arc, SS            15.15 ps           5.18 ps
                                    (``result_data     (``frag_pixel[0]``
                                    [49]`` late)       hold)
worst functional arc, TT            10.50 ps           3.25 ps
worst functional arc, FF            7.52 ps            3.24 ps
``ring_in_data[12]`` capacitance    +10.59% SS,        the same
                                    +10.52% TT,
                                    +10.42% FF
clock arrival at port registers     within 2.38 ps     the same
``scan_en``, ``scan_mode`` arcs     within 1.66 ps     the same
scan hold side                      within 0.57 ps     the same
scan setup side, least slack        263.07 ps          the same
standard-cell power, full load      33.760 mW          33.760 mW
idle, quarter load                  2.397, 10.769 mW   2.397, 10.769 mW
=================================== ================== ==================

The sign-off of the trimmed top, in the release run (Runs), reads the
same slack, power and drop as the top before the trim to the last digit
recorded: its ``record`` check compared every figure with
``runs/signoff.csv``, which the whole run with ``--record`` in the working
checkout had left unchanged. Excerpts of ``merlin_oit_lp``'s report::

    pass setup/func/SS: 0.035878 ns (at least 0), u_distributor.work_pending[2]$_SDFF_PP0_/QN to u_distributor.g_slice[4].u_gate.u_icg/ENA
    pass output_setup/func/SS: 0.17057 ns (at least 0), u_clock_reset.u_core_reset.second$_DFF_P_/QN to result_valid
    pass hold/func/FF: 0.012056 ns (at least 0), u_distributor.g_port[1].depth[1]$_DFF_P_/QN to u_distributor.g_port[1].depth[4]$_DFF_P_/SI
    pass output_hold/func/FF: 0.055974 ns (at least 0), u_ring_node.u_stop.ring_out_data[3]$_SDFF_PP0_/QN to ring_out_data[3]
    pass drop/VDD: 1.6173 % (at most 2), 11.3 mV at clkbuf_leaf_1__10287_ (7.722, 140.67)
    pass drop/VSS: 1.7171 % (at most 2), 12 mV at clkbuf_leaf_2__10287_ (6.372, 145.8)
    pass power_mw: 72.557, recorded as 72.557 (within 1.45)

The build's own checks on the release run's build: flat setup +16.8 ps at
SS and hold +11.6 ps at FF; clock slew at SS 53.3 ps in the slice, 47.8 ps
in the top and 38.0 ps at the root gates; the hand-off timing comparison
182 of 182 port groups within 20 ps, the widest 11.9 ps (the slice's evict
outputs' setup at SS); all 40 chains shift; ``check-dropin`` as in the
table above::

    DROPIN ARRIVAL PASS: 0 arrivals beyond 5.0 ps
    DROPIN LIBERTY FUNCTIONAL FAIL: 55 table entries or arcs beyond 5.0 ps, 3 input capacitances beyond 10%, 287475 compared
    DROPIN LIBERTY SCAN CONTROL PASS: 0 table entries or arcs beyond 5.0 ps, 0 input capacitances beyond 10%, 1542 compared
    DROPIN LIBERTY SCAN HOLD PASS: 0 table entries or arcs beyond 5.0 ps, 0 input capacitances beyond 10%, 20940 compared
    DROPIN LIBERTY SCAN SETUP PASS: 0 of 320 port slacks at SS and FF in func and shift not positive, worst +263.07 ps, 0 arcs or pins missing
    DROPIN ABSTRACT PASS: 0 differences

The check still fails on the functional ports:

* ``frag_pixel[0]`` hold at SS, 55 of its 64 entries beyond 5 ps, up to
  5.18 ps. Its first net lost 0.37 fF of coupling (3.93 against 4.30 fF)
  and its capture register's clock arrives 2.75 ps later than in release
  1.2; its path is an input buffer and seven RVT hold buffers.
* ``ring_in_data[12]``'s input capacitance, 4.56 against 4.12 fF at SS.
  Its route is release 1.2's; a new repair buffer's wire
  (``load_slew2024``) runs 6.2 um on M5 on the track beside the input
  net's M5 wire, where release 1.2's neighbour ran 0.8 um. The trim changes
  no wire.

The miss stands in ``signoff/pending`` under ``check-dropin`` with these
figures. Mending either would take a route change: the first, neighbours
put back or a slower cell of another footprint; the second, the new wire
moved off the track. Neither was tried.

Runs and what was not run
-------------------------

The trim was developed on the working checkout's build, with the stages
before it unchanged in content and their outputs kept; ``make
check-dropin`` was read after each try. The whole sign-off runs of
``merlin_slice_lp`` and then ``merlin_oit_lp`` (``--record``) in the
working checkout of commit fae31c1 passed (30 and 31 checks, the record not
compared); the second left ``runs/signoff.csv`` unchanged, and
``make handoff-timing-lp`` then passed.

The release run took commit f879747 into an empty checkout with an empty
build folder and built the levels that the build takes with make: the
800 MHz slice and top, release 1.2's metal change, both levels of the
build and its package (16 minutes). Every final GDS and DEF of the
800 MHz grade and of the build equals its recorded checksum, those of the
build recorded from the working checkout's build before two refactors of
its scan stages, which therefore give the same layouts. It then ran, one at
a time::

    MASKS PASS: 6 files match views/masks.sha256
    MASKS PASS: 4 files match views/lp/masks.sha256
    SIGNOFF PASS merlin_slice_lp: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS merlin_oit_lp: 32 passed; not applicable: frozen, antenna
    own_lp: FAIL, check-dropin

Every other own check of the build passed. The run took an hour. The
release 1.2 and 1.3 configurations, their hand-off comparisons and own
checks were not run again: the layouts of release 1.1 and 1.2 matched
their checksums, and the 1 GHz grade was not built. ``merlin_oit_eco``'s
``frozen`` and ``goals`` checks alone were run again with the installed
command (1.6d) in the working checkout of commit fae31c1, into a folder of
their own: ``cells_added`` and ``cells_removed`` still read 2 and 2, as
its 'tool:' rows in ``signoff/pending`` give.

CI (``.ci/run``, empty home) passed its 28 steps in 20 minutes on a fresh
clone of commit f879747.
