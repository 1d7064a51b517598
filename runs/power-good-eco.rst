Power-good and CONFIG ECO
=========================

Two faults of the RTL were found after release 1.3, and both are mended in the RTL and made on the
released layout by the top's final stage, as the sequencer's change was (``sequencer-eco.rst``).

The faults
----------

*A power-good pulse that only some synchronizers saw hung the step.* ``pwr_lane_good`` was
synchronized nine times in the core domain: once in each lane's spine stage, whose copy closed that
lane's clamp, and once for the power sequencer, the only copy that declares a loss. The pin's wires to
the nine differ by up to the band's length, so a low pulse near a clock edge, or shorter than a core
period, could be sampled low by lane 7's synchronizer and high by the sequencer's. Lane 7's merge
output was then forced to 0 for a cycle while the sequencer stayed in ON, a merge word was lost, and
since neither the result unit's COLLECT nor the step sequencer's MERGE has a time-out, the step stayed
in MERGE until a core reset.

*A START with an illegal HIDDEN while BUSY set only ERROR.BUSY.* The register block gated the CONFIG
error with ``!busy``, where the interface (Engine interface, Commands) asks for both bits.

The fix in the RTL
------------------

Commit ``12f169b``. Each lane's spine stage loads a register, ``good_stage[i]``, from the sequencer's
synchronizer output, and the clamp register reads that register. Pin to clamp is two synchronizer
flops, that register and the clamp register, four core cycles, which is still the interface's bound.
Any pulse that closes a clamp is then seen by the sequencer and ends the step with POWER_LOSS.
``new_errors[2]`` loses its ``!busy`` term. No other input of the engine is synchronized more than once
in one domain: the resets each have one synchronizer, and the fabric side's copies of the core's
reset state and power-times flag have one each.

The tests
---------

Two tests were added to the top testbench from the interface, without reading the RTL:

* ``+test=power_good_pulse`` runs steps of H = 256 and two rows with every stream at full rate, each
  with a power-good dip of 0.9 core period that exactly one core edge samples low, placed from 4
  cycles before the last weight beat to 4 cycles past the first result beat of a clean step (every
  ninth cycle in sign-off, ``+dip_stride=1`` for every cycle). Each step must be idle within a bound
  of the clean step's first-result reach (199 cycles) plus 36 beats and 68 cycles of clamp and
  STATUS delay, 303 core cycles in all. It must then show POWER_LOSS alone, with either no result
  beat or all 36 matching the model, and the next step must run clean. With ``+define+GOOD_PULSE_LANE7``
  the dip is forced on the first flop of lane 7's synchronizer of the RTL before the fix, the one
  copy alone, which is the case of the fault; zero-delay simulation cannot split one pin otherwise.
* ``+test=start_faults``, also run inside ``+test=registers``: a step of H = 256 and 20 rows held in
  compute, then HIDDEN = 100 and a START. ERROR must read 0x0C at once and 40 fabric cycles later, the
  step must finish with its own H and results, and a legal step must run after ERROR is cleared.

The sign-off command runs at most twelve bench runs, so the scales case moved into ``+test=one_row``.

===========================================  ================  =========================================
Run (simulator, seed 1)                      RTL               Result
===========================================  ================  =========================================
start_faults                                 ``12ad3c3``       fails: ERROR ``00000008``, ``0000000c``
                                                               expected, also 40 fabric cycles later
start_faults                                 ``12f169b``       passes
power_good_pulse, ``GOOD_PULSE_LANE7``       ``12ad3c3``       fails by the bound: dip 86 cycles after
                                                               the last weight beat, STATUS ``00000051``
                                                               (BUSY, PHASE 4) 311 cycles later
power_good_pulse, pin only                   ``12ad3c3``       passes (every copy sees the same pin)
power_good_pulse, pin only                   ``12f169b``       passes: 15 dips aborted the step up to
                                                               122 cycles after the last weight beat,
                                                               9 left it whole from 131
power_good_pulse, pin only, every cycle      ``12f169b``       passes: 129 aborted up to 124, 79 whole
                                                               from 125
the other ten bench runs                     ``12f169b``       pass
sign-off ``--only lock,design,bench``        ``f209445``       passes, 12 runs
===========================================  ================  =========================================

The ECO
-------

``flow/top/base`` now holds four modules as release 1.2 has them (the top module, the power sequencer,
the weight spine and the register block), so the base netlist is still byte-identical to release
1.2's (MD5 ``df2d4eb7``) and so are the placement, tree and routing built from it. The final stage's
functional ECO (``flow/top/eco_function.tcl``) makes three changes inside the routed edits, before the
clock edits and the repair:

* the sequencer's next state, 16 gates, as before;
* in each lane stage, the inverter ahead of the synchronizer's second flop takes
  ``u_power_good_sync.q``'s output in place of the first flop's, the first flop is removed and the scan
  chain closes over it (the flop that read its output as scan input reads its scan input instead), and
  the second flop is renamed ``u_weight_spine.good_stage[i]``, as the new synthesis names it;
* the AND5 that sets ``error_bits[2]`` becomes an AND4 of the same inputs without ``!busy``, in its
  place.

The script checks the structure it edits (an inverter fed by the first flop alone, an AO32 ahead of
the error flop, an AND5 whose fifth input is the AND4 of ``busy_flag`` and ``levels[2:0]``) and stops
otherwise.

Trial
-----

The final stage on the base rebuilt from ``379baf6`` (make, 6 threads, 507 s for the stage):

=========================  ================  ==================
Flow's final report (ps)   Release 1.3       This ECO
=========================  ================  ==================
func setup, SS             +16.5             +22.3
func hold, FF              +13.1             +13.1
shift setup, SS            +624.5            +624.3
Design area (um2)          155,641           155,636
=========================  ================  ==================

Straight after the edits, before the repair, the flow read -128.6 ps of setup, on the new wires from
the sequencer's synchronizer to the lane stages. The routed edits reported no overflow and no router
violation, and the repair mended the setup misses and 242 hold endpoints.

On that build the sign-off command (version 1.6d), with ``--only`` and an ``--out`` of its own, passed
equiv (6 of 6 items, against the synthesis of ``12f169b``), rtl (6 of 6), crossings (12 of 12) and
frozen (4 of 4: 2,478 cells added, 17 removed, 453 resized, 113 moved, 4,587 nets rerouted). The
release run is ``release-1.4.rst``.

Not done
--------

* The ECO's edits are written by hand from the RTL change; sign-off's equiv and rtl checks are what
  proves them.
* In the pin-only form the dip test cannot fail on the RTL before the fix, since a zero-delay
  simulation gives every synchronizer the same pin; only the forced form shows the fault.
