Sequencer fix trial
===================

The power-cycle simulation's scenario 1 (``runs/sim-checks-2.rst``) finds that a POWER_DOWN written
while the request waits for ``pwr_lane_good`` does not stop the power-up where it stands. Once
power-good rises, the sequencer still enters its reset hold, which starts the lanes' clock, and only
then turns to the power-down. The clock runs 5 cycles with the lanes' reset asserted and every clamp
closed, so nothing reaches the top's logic, but the interface (Engine interface, Requests that meet)
says the power-up stops.

The fix
-------

Commit ``5ff3b22`` on branch ``power-down-at-good`` changes one transition of the power sequencer.
When power-good rises in the wait and the lanes are no longer wanted, the sequencer goes straight to
its power-down wait, so the request falls at once and the lanes' clock never starts. The clamp enable,
the lanes' reset and the clock enable are already in their off state there, so the power-down order
at the lanes is kept. The sign-off command's RTL testbench passed on it (``signoff run`` with only
lock, design and bench: 16 of 16 bench items).

The layout
----------

A ``make signoff`` from a clean clone of ``5ff3b22`` stopped at the top's global route, where the
flow refuses to route on with setup or hold more than 2% of the period off, and the run was then
stopped. The lane's layout is unchanged by the fix and its sign-off passed again (SIGNOFF PASS). The top's netlist differs by a few gates,
but placement and the clock tree came out differently:

=====================  ==========================  ==========================
Stage, SS setup / FF   Release 1.1 layout          With the fix
hold (ps)
=====================  ==========================  ==========================
clock tree             -21.3 / +10.6               -152.1 / +9.5
global route           +0.1 / +7.5                 -70.7 / -20.4 (stopped)
=====================  ==========================  ==========================

The worst path at global route runs from ``res_tready`` into ``u_result_unit.head_beat[3]``, whose
clock arrives at 674.3 ps against the 795.3 ps that the port's budget is counted from::

  795.3  795.3   clock network delay (propagated)
  415.0 1210.3 ^ input external delay
  ...
  674.3 1507.3   clock network delay (propagated)
  -70.7   slack (VIOLATED)

So the result unit's registers were clocked about 120 ps early on the new tree. After the tree the
worst path had been another one, from the weight spine's ``clamp_stage[0]`` through lane 0's clamp back
into ``final_stage[0]``, with 900 ps of wire and buffers (-152.1 ps). Both come from the new placement
and tree, not from the sequencer's logic, which is not on either path. It was not worked on further in this run, and
the fix is not released: ``make power-cycle-sim`` fails on the released layout until it is.

Next steps
----------

Two ways are open. The change can go in as an ECO on the released database, as a patch of the
sequencer's next-state gates with its own sign-off configuration and a frozen table, which keeps the
placement and the tree that sign-off has passed. Or the new layout is closed on its own: the clamp
path above shows that the weight spine's per-lane clamp and final stages and each lane's clamp
inverter are left to the placer, so they can land hundreds of microns from the lane they serve, and
the result unit's registers need their clock checked against the mean as the loader's is.

The first way was taken: release 1.3 makes the change as an ECO on release 1.2's routed database
(``runs/sequencer-eco.rst``).
