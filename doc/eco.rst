Merlin-OIT timing ECO
=====================

The ECO stage repairs a routed level on its extracted parasitics, without
going back to placement. It reads ``build/LEVEL/07_final.odb`` with
``final/LEVEL.spef``, decides its edits in ``flow/eco.py``, routes what they
changed, writes ``08_eco.odb`` and then finishes the level again from it
(fill, route checks, extraction, drop analysis, reports and the GDS). You run
it with::

    make eco-slice
    make eco-top

Both levels are signed off without it, so ``make signoff`` leaves it out. On a
level with no miss the stage makes no edit, and the finished level is the same
as before.

How a repair is decided
-----------------------

The stage times the functional mode at SS and FF and the shift mode at FF
(``shift_FF``), each with the extracted parasitics, and writes four reports
for the planner:

=================== ==========================================================
report              contents
=================== ==========================================================
``setup.rpt``       every setup endpoint within 100 ps of failing
``hold.rpt``        every hold endpoint within 100 ps of failing
``setup_paths.rpt`` the failing setup paths in full, with loads and slews
``limits.rpt``      every failing slew, capacitance and fanout check
=================== ==========================================================

The planner reads them with the level's DEF and the masters that the stage
lists (``cells.txt``, with their pin shapes and the ``dont_touch`` cells),
and writes a plan of plain layout commands for one kind of miss at a time, in
this order:

============= ================================================================
kind          edits
============= ================================================================
limits        A slow edge gets a stronger driver, at most twice the drive in
              one round, or a buffer beside a driver that cannot grow. A
              capacitance or fanout miss moves the farthest register inputs
              with setup room behind a buffer. A net whose loads have no
              known setup room, or a clock net, is left alone and noted.
setup         The slowest stages of each failing path get LVT in place of
              RVT, or the next drive strength where they have no faster Vt
              and drive 2 fF or more, until the estimated gain is 1.25 times
              the miss.
hold          The failing pin gets BUFx2 buffers (RVT) in front of it, one
              for each 10 ps of the miss, at most four in a round and no
              more than the setup slack at that pin leaves room for (25 ps
              each).
============= ================================================================

The stage sources the plan and times the level again. The planner then judges
the result against the timing before it. The plan is kept only if it mended
misses of its kind, and no miss of any kind became new or worse by more than
the last digit of the reports (0.1 ps or fF). Otherwise the stage sources its
undo file, which restores every changed cell and takes out every new buffer,
and puts back the wires that it had set aside. A kind that was taken back is
planned again only after another kind has changed the design. Up to three
rounds run, and they stop at the first round that keeps nothing.

Each plan names, in an ``eco_reroute`` line, the nets whose wires its edits
make wrong. A Vt swap needs no new wires, because the RVT and LVT cells of
one size have the same outline and pin shapes, but a new drive strength has
other pin shapes.

Routing the kept edits
----------------------

Once the rounds are over, the fillers are removed and only the new cells and
the resized cells with a new footprint may move while the level is legalized.
The wires of the nets that the plans name are taken off, the global route is
run whole and the detailed route routes the nets without wires, keeping the
others. A detailed route of a routed level can stop on a pin without access
that no edit touched (DRT-1231). The stage then takes off every signal wire
and routes the guides again.

Checking the result
-------------------

After the route and a new extraction, the planner compares the design and
its timing with the level as it was read. The check fails, and the make target
stops before the level is finished again, when any of these is found:

* a miss that is new, or worse by more than 0.1 ps or fF,
* a cell that was added, removed, moved or changed outside the kept plans,
* a net whose pins changed outside the plans, or that lost its route.

It prints a table of the worst slack and the misses of each check and scene,
the repaired endpoints, and the nets that the router moved to make way for
the new wires, which it lists but allows. Status 1 is a failed check and
status 2 a report or file that could not be read, including a report line
that the planner does not know.

Settings
--------

You can set these on the make command line:

===================== ======= ================================================
variable              default meaning
===================== ======= ================================================
``ECO_SETUP_MARGIN``  0       setup slack to reach, in ps
``ECO_HOLD_MARGIN``   0       hold slack to reach, in ps
``ECO_GUARD``         2       ps that the plans aim above both margins, for
                              the few tenths that the new routes move slack
``ECO_ROUNDS``        3       most rounds
===================== ======= ================================================

The guard also pads endpoints that meet a margin by less than 2 ps, so a hold
repair can place more buffers than there are misses.

Files
-----

Everything the stage writes goes to ``build/LEVEL/eco/``. Each step has a
folder ``NN_KIND_ROUND`` with the plan (``plan.tcl``), its undo file
(``plan_undo.tcl``) and its record for the check (``plan.json``), and a
folder ``applied`` with the reports after the edits. The first step folder
also holds the reports and DEF of the level as it was read, and ``after``
the reports after the route. The router's violations and the antenna check
are in ``reports/08_eco_drc.rpt`` and ``reports/08_eco_antenna.rpt``.

``make eco-selftest`` runs the planner on the small case in
``tests/cases/eco/``. The plans must equal the expected ones, the good result
must be accepted and pass the check, the bad one must be rejected and fail
it, and a report with an unknown line must stop the planner.
