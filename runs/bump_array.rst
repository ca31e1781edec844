Bump array centred on the block
===============================

The floorplan placed the first bump of each rail a quarter pitch in from half
of the die width's remainder over 50 um, so the array started at
x = 26.851 um and the east column of VDD bumps stood at x = 376.851 um. With
the 16 um pads that the drop analysis assumes, those five pads reached
6.149 um past the 378.702 um outline, which the hand-off bump table showed.

The floorplan now counts the 25 um positions at which a whole pad fits on the
die (15 across, 10 up) and centres them. The array keeps its 40 VDD and 35
VSS bumps and moves 12.5 um west, so it starts at x = 14.351 um and every pad
has 6.35 um of margin at the west and east edges. The M8 and M9 straps follow
the bumps. Placement and routing did not change: the top's final stage
reported the same setup slack within 0.3 ps (91.5 ps against 91.2 ps in the
layout tool's own timer) and the same global-route figures.

The drop was read with the sign-off command's ``power`` and ``ir`` checks on
the rebuilt top of commit b76573c, with the signed-off slice and its own
run's power (74.93 mW for the block, as before).

========== ============================ ============================
rail       before (commit 144ec5e)      after (commit b76573c)
========== ============================ ============================
VDD        1.5411 %, 10.8 mV            1.4314 %, 10.0 mV
VSS        1.8864 %, 13.2 mV            1.5224 %, 10.7 mV
========== ============================ ============================

The worst points are the same cells as before, near the west edge of the
spine. A first reading of the drop without the slice's sign-off report gave
1.41 % and 1.48 %, because the block then counted the slices at their
Liberty power alone; that reading was discarded.

Not run in this record: the other sign-off checks of the top, which the whole
sign-off run covers.
