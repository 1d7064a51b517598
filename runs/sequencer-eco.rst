Sequencer ECO
=============

The power-cycle simulation's scenario 1 (``runs/sim-checks-2.rst``) found that a POWER_DOWN written
while the request waits for ``pwr_lane_good`` does not stop the power-up where it stands: once
power-good rises, the sequencer enters its reset hold, which starts the lanes' clock for 5 cycles,
and only then turns to the power-down. The fix is one transition of the power sequencer: in UP_WAIT,
with power-good high and the lanes no longer wanted (``go_down``), it goes straight to DOWN_WAIT. The
top's layout rebuilt from a new synthesis of that RTL came out with another placement and clock tree
and stopped at the global-route gate, 70.7 ps short of setup (``runs/sequencer-fix-trial.rst``). So the
fix goes in as an ECO on the layout that releases 1.1 and 1.2 signed off.

How the flow builds it
----------------------

* ``make top-base`` synthesizes the top with the power sequencer of release 1.2
  (``flow/top/base/lmh_power_seq.sv``, the file of ``1c2908e`` with a header) in place of the RTL's,
  and the top's floorplan starts from that netlist. It equals, byte for byte, the netlist that release
  1.2's layout was built from (compared with ``cmp``), so floorplan, placement, clock tree and routing
  are those of release 1.2: the global-route, tree and placement DEFs of the trial release run below
  equal release 1.2's.
* The final stage's ECO (``flow/top/eco.tcl``) makes the sequencer's change first
  (``flow/top/eco_function.tcl``), inside the routed edits that also hold the clock edits, so the new
  cells are placed and their nets routed with those edits, before the extraction and the timing repair
  that release 1.2 had.
* ``make top-synth`` still synthesizes the current RTL. Sign-off's equiv check proves the final
  netlist equal to that synthesis, register by register, and its rtl check proves it equal to the RTL.

The patch
---------

In the RTL, the registers that read ``state_next`` are ``state``, ``count``, ``count_zero``,
``request``, ``clamp_enable``, ``lane_reset_n`` and ``lane_clock_enable``. Going to DOWN_WAIT in place
of UP_RESET changes five of them:

==================  =====================  ============================
Register            Base (to UP_RESET)     New (to DOWN_WAIT)
==================  =====================  ============================
state[3:0]          4'b0010                4'b1000
count[3:0]          15                     0
count_zero          0                      1
request             1                      0
lane_clock_enable   1                      0
clamp_enable        1                      1 (unchanged)
lane_reset_n        0                      0 (unchanged)
==================  =====================  ============================

With ``turn = (state == UP_WAIT) & good & !keep_on & !step_waiting & !step_active`` (``go_down`` is
``!(keep_on | step_waiting) & !step_active``), each of the 11 register bits gets its base D value ANDed
with ``!turn`` where the new value is 0, or ORed with ``turn`` where it is 1. The reset is synchronous,
so under reset the base D value is the reset value, and these gates leave it alone: ``state`` resets to
DOWN_WAIT (4'b1000), ``count`` to 0 and ``count_zero`` to 1. Every input of ``turn`` is a register
output, and the registers have only QN, so ``state == UP_WAIT`` is QN[3:1] high and QN[0] low.

The patch is 16 cells: three AND3, a NOR2 and a NAND3 for ``turn`` and ``!turn``, nine AND2 and two
OR2 ahead of the D pins. Each D pin leaves its base net, which keeps its other loads, for the gate's
output. In the trial below the cells landed within 6 um of the sequencer's registers
(x 790.8 to 794.6 um, y 106.1 to 114.8 um).

Trial on release 1.2's database
-------------------------------

The final stage alone, on a copy of release 1.2's build (its routed database), at 6 threads, on a work
tree holding the ECO's scripts of commit ``910ab76``: 536 s for the stage. The routed edits, patch and clock edits together,
reported no overflow and no router violation. The flow's own figures after the ECO's repair:

=========================  ================  =====================
Flow's final report (ps)   Release 1.2       With the patch
=========================  ================  =====================
func setup, SS             +16.4             +16.5
func hold, FF              +13.1             +13.1
shift setup, SS            +624.3            +624.5
Design area (um2)          155,639           155,641
=========================  ================  =====================

On that trial's final netlist the sign-off command (version 1.6d) passed, with ``--only`` and an
``--out`` of their own:

* equiv, 6 of 6 items, against the synthesis of the new RTL, and rtl, 6 of 6 items, against the RTL;
* the function group on the new RTL: design 14 of 14, bench 16 of 16, coverage 3 of 3, gate
  simulation 24 of 24, and mutants 2 of 2, with the same control survivor 109 as in release 1.2.

The power-cycle simulation (``scripts/power_cycle_sim.py`` at 6 threads, 660 s) ran on the patch
applied to release 1.2's final netlist without placement, which is the same logic: it passed. In
scenario 1 the request fell at 1,707.4 ns (1,713.4 ns on release 1.2's netlists) and the lanes' clock
did not run; in all, 4,246 core cycles and 1,466 clamp samples, none with a clamp open.

The release run of the ECO is ``runs/release-1.3.rst``. Its final DEF equals this trial's (same MD5),
and it ran the power-cycle simulation again on the routed ECO's own netlist, with the same result.

Frozen table
------------

Release 1.3's sign-off ran with no ``[frozen]`` table. One was added after it: ``make signoff`` now
writes the routed DEF, and the top's configuration holds ports, pin shapes, pin order and outline
against it. It was run with ``--only frozen`` on the trial build above, whose routed and final DEFs
equal release 1.3's (same MD5), and passed. The final stage added 2,481 cells, removed none, resized
157, moved 11 and rerouted 4,173 nets, most of them in the timing repair that release 1.2's final
stage also made. Holding placement as well (tried on release 1.3's own build, with a scratch
configuration) failed on those 11 moves, hold buffers near x = 4 um that the repair's legalization
shifted by up to 0.22 um, so placement is not held.

Not done
--------

* The ECO's gates are written by hand from the RTL change, not computed from the new synthesis; the
  equivalence proofs above are what shows that they match it.
