Top route 8: the scan trees' slews, and the lanes' clock against flat timing
============================================================================

Route 8 is route 7h (``runs/top-route-7.rst``) with one change in the ECO stage after routing (commit
``e2c3795``). Every stage up to detailed routing is route 7h's, bit for bit: the release run rebuilt it
from a clean checkout, and its final DEF equals the one built in the work tree.

The slew miss of route 7h
-------------------------

On route 7h the sign-off command's electrical check read 7 pins over the 320 ps slew limit at SS, in
all three modes, all on one net (``rebuffer1262``, an INVx1 driving six inverters, up to 328.2 ps).
The record of route 7 put it down to the flow's extraction reading the net 28 ps faster. That was
wrong: the two extractions agree on the net (14.3 fF of wire by sign-off's, 16.4 fF by the flow's,
and 2,776 and 2,752 ohm), and a timing session of our own in the functional mode, on sign-off's own
parasitics, gave the net no slew of its own (17.7 ps at ``rebuffer1303/A``, the wire's alone). The net lies on the tree of ``scan_en``
(``scan_en`` → ``rebuffer1043`` → four more inverters → ``rebuffer1262``), and every mode of the top
holds ``scan_en`` and ``scan_mode`` constant by case analysis (func and lanes_off at 0, shift at 1). The
flow's timer then gives those trees no slew at all, so no repair ever saw them; the sign-off command
judges their slews all the same.

The same session with both ports free and every path false read the net at 328.06 ps on
``rebuffer1303/A``, against sign-off's 328.17 ps. That is now a fourth mode of the ECO stage
(``flow/top/eco.tcl``): the functional SDC with ``scan_en`` and ``scan_mode`` free and every path
false, timed at SS only, so that the repair sees the slews and loads of their trees and times nothing
new. The ECO then gave three inverters on the trees (``rebuffer1262``, ``rebuffer1424``,
``rebuffer8458``) the SLVT flavour of the same size, which needs no new wiring; the same session reads
``rebuffer1262/Y`` at 240.2 ps. Setup (+17.7 ps at SS), hold (+14.4 ps at FF), the area (155,527 um2)
and the cell count are those of route 7h.

A run of the sign-off command's electrical check alone on route 8 (``--only electrical``, its own
output folder) read the worst slew at SS at 248.2 ps (``rebuffer1208/A``) in every mode and passed
every item but one: the row of ``signoff/pending``, under which nothing failed any more. The row was
removed before the release run, whose whole sign-off run of the top gave SIGNOFF PASS with the
electrical check at 19 of 19 (``runs/release-1.0.rst``).

Flat timing: the lanes' clock
-----------------------------

Flat timing of the top with its eight lanes missed on route 7h by 23.1 ps of setup at SS
(``hs_tdata``) and 5.6 to 6.6 ps of hold at FF (``res_tdata``). Flat timing counts the port budgets
from the mean clock arrival of all registers, and the lanes' 45,216 registers sat 31.0 ps (SS) and
36.3 ps (FF) behind the top's 5,433; the sign-off command, at the top, counts from the top's own
registers. Four attempts were made to bring the two together. None is in the flow.

1. Two delay buffers ahead of the top's own tree, after the lanes' clock gate (a trial of route 7).
   It stopped at global route: -56.8 ps of setup inside the result unit's log stage, -52.3 ps from the
   gate's enable register into the gate.
2. The lanes' target 34 ps before their median, each late lane's leaf moved up the tree or resized
   (the loop of ``lane_clock.tcl`` as it stands). Lane 7, slowed to 347.5 ps at FF by the other
   lanes' moves, found no earlier tap, and the east-to-west rule then delayed the others by up to
   123 ps (24 delay buffers). Flat timing: the lanes +126.0 ps (SS) and +80.3 ps (FF) from the top's,
   functional setup at SS -101.7 ps, hold at FF -44.5 ps.
3. As 2, with each move judged by the latest of all eight lanes and the lanes taken again until a
   pass changes nothing. No move gained: lane 0 stayed at 296.3 ps at FF, 66.1 ps after the target,
   with no earlier net on its way up the tree.
4. Each lane on a branch of its own from the gate: a tap beside the gate and repeaters on a straight
   line to the lane pin, size and spacing chosen per lane (BUFx4 to BUFx16f, 40 to 150 um apart). The
   far lanes came no earlier: lane 0's best branch, built first, reached its pin at 286.5 ps at FF
   against the tree's 296.3 (the flow's estimates at the clock tree), and with all eight branches on
   the gate lane 0 read 311.7 ps and lane 7 290.7 ps (the tree: 285.4), the near lanes 122 to 253 ps;
   the east-to-west rule then added 19 delay buffers.

Attempts 2 to 4 were built on a separate work tree from route 7h's placement, up to the clock tree
(flat timing of attempt 2 on its routed result; attempts 3 and 4 were stopped once their clock tree
showed the result). Their ``lane_clock.tcl`` stands on branch ``exp-lane-advance``, one commit each
(``af40ffd``, ``c475d13``, ``2d5ee9e``). The cause is physical: the lanes' clock gate sits at the tree's root (its output at
39.2 ps at FF on route 7h's sign-off parasitics), and lanes 0 and 7 lie about 850 um from it along the
row. Over that length the kit's resistive wires take some 250 ps at FF from the gate however they are
repeated, which is what the tree already gives them, and each lane's own tree adds about 118 ps at FF
behind its pin (lane pins at 254.7 ps on average, their registers at 373.0).
The lanes cannot be clocked earlier, so the top's own registers would have to come later: by 31 ps at SS
and 36 ps at FF, a ratio that cell delay (some 1.8 times slower at SS than at FF) cannot give, and at
the cost that attempt 1 showed on the lanes' clock gate and the paths into the lanes. Flat timing stays
open with route 7h's figures, which route 8 keeps.
