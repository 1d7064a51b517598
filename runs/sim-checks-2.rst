Power-ups cut short
===================

The four-state power-cycle simulation (``make power-cycle-sim``) checked the clamps through the lanes'
32 scan outputs only, and only while ``pwr_lane_good`` was low. A power-up that is cut short after
power-good has risen was therefore never checked, although the interface asks that the lanes power down
with their clamps closed (Engine interface, Power at the ports and Requests that meet). The testbench
now runs three such power-ups after its two steps and watches every clamp in every core cycle.

How the clamps are watched
--------------------------

We read the clamps where the UPF's isolation strategies name them. Each of the nine clamp blocks
(``u_clamp_lane0`` to ``u_clamp_lane7`` and ``u_clamp_merge``) takes its control at ``u_invert/A`` and
clamps while it is high, and its gates ``g_gate[i].u_gate`` hold the lane outputs at 0 (six on each
lane's status and scan outputs, 48 on lane 7's merge output, 96 in all). The run script writes a probe
module with these names and stops if the netlist's clamp instances differ from them. The engine
specification names the clamp enable of the power sequencer but not its register, so the control is
read at the pin that the UPF gives. While a scenario
runs, every control must read 1 and every gate output 0 before each rising and at each falling edge of
``core_clk``, from the POWER_UP write until ``pwr_lane_good`` rises for the step that follows. The
gate outputs are what the top's logic sees, so an open clamp on an unpowered lane reads unknown there.

Each scenario starts with the lanes off, and ends with a step whose START is written while the lanes
power down, so that the request rises again just as the off time has run. The request must then have
been low, and ``pwr_lane_good`` low, for at least PWR_OFF_MIN (64) core cycles, the rail must have gone
off in between, and the step must match the model. STATUS.POWER must never read on during the
scenario, and ERROR must read 0 after the step.

==========  ===========================================================  ===================================
Scenario    How it is made                                               What else must hold
==========  ===========================================================  ===================================
1           The regulator holds ``pwr_lane_good`` back. POWER_DOWN is     ``pwr_lane_req`` stays high until
            written, then PWR_OFF_MIN, whose write completes only once    ``pwr_lane_good`` rises, and the
            POWER_DOWN has crossed to the core. Power-good rises 40       lanes' clock does not start
            core cycles later.
2           POWER_DOWN is written as ``pwr_lane_good`` rises, and         The lanes' clock has started,
            reaches the core during the 16 cycles of the lanes' reset.    so the core had seen power-good
3           The regulator lowers ``pwr_lane_good`` 4 cycles after the     No ERROR bit (no POWER_LOSS)
            lanes' clock starts, with their reset still held, and the
            rail leaves 12 ns later.
==========  ===========================================================  ===================================

The handshake check asks that ``pwr_lane_good`` be high when the request falls. After a loss of the
rail it is already low, so for that one fall the check asks instead that it has risen since the request
rose, and only where the testbench's regulator itself lost the rail. The off time is counted from the
later of the two falls, which is the request's after a loss, as the interface counts it (Power at the
ports). A scratch copy of the testbench that never notes the loss fails this check
in scenario 3 (``pwr_lane_req fell after pwr_lane_good fell, with the rail not lost``), and the
testbench as committed gives on release 1.2's netlists the one miss of scenario 1 below and nothing else.
On release 1.3's netlists, which carry the sequencer's fix as an ECO (``runs/sequencer-eco.rst``), it
passes (last section).

Results
-------

Release 1.1's final netlists, on 4 threads: 4,277 core cycles in 686 s (863 s in an earlier run of the
same bench, against 418 s for the two steps alone). Every step matched the model, no top output was unknown, and none of the 1,485 clamp samples
found a clamp open. The run fails on one check::

  pwr_lane_good high at 1701.403 ns
  scenario 1 (POWER_DOWN before pwr_lane_good rises): pwr_lane_req low at 1713.370 ns, the lanes' clock
    ran 5 cycles from 1704.735 ns and their reset was released 0 times
  ERROR at 1718.370 ns (core cycle 2063): scenario 1 (POWER_DOWN before pwr_lane_good rises): the lanes'
    clock ran 5 cycles after the power-up was stopped

==========  =============  ===========  ==================  ==========  =================
Scenario    Clamp samples  Lane clock   Lane reset          Off time    Result
                           cycles       released
==========  =============  ===========  ==================  ==========  =================
1           580            5            no                  74          clamps pass, miss
2           460            11           no                  72          pass
3           445            12           no                  67          pass
==========  =============  ===========  ==================  ==========  =================

In scenario 1 POWER_DOWN was in the core at least 40 cycles before power-good rose, yet the lanes'
clock started 4 core cycles after the pin rose and ran 5 cycles before the request fell. The interface
says that such a power-up stops where it stands, and starting the lanes' clock is the second step of a
power-up (integration notes, Regulator). The clamps
stayed closed and the lanes' reset asserted, so nothing reached the top's logic. The check stayed in,
and the sequencer was changed: a power-up that is no longer wanted when power-good rises now lowers the
request at once (``runs/sequencer-eco.rst``). In scenario 3 the clock also ran 8 cycles after the loss
before the request fell; that is a power-up that was still wanted, and the interface allows it.

Broken copies
-------------

``make power-cycle-sim`` runs two broken copies after the good run, and each must fail for its own
reason. Note that make stops at the good run while the miss above stands, so the two were also run by
hand with the same commands.

* ``--broken open`` ties the enable of the clamp of ``u_lane0/scan_out[0]`` high, as before. It is
  caught by the unknown-output check right after reset, and the run stops at 20 errors (12 s)::

    ERROR at 51.646 ns (core cycle 62): unknown output: scan_out[31:0] 0000000000000000000000000000000x
      while the clamps must hold the lanes (rail off)

* ``--broken early`` takes that clamp's enable from the ``pwr_lane_good`` pin, so it opens as soon as
  power-good rises and closes when it falls. The earlier checks cannot see it, since they look at the
  lane scan outputs only while power-good is low. It must fail first on the clamp watch, naming the gate.
  It runs the scenarios alone (``+scenarios_only``) and stops at 20 errors (17 s)::

    ERROR at 277.389 ns (core cycle 333): clamp open in scenario 1 (POWER_DOWN before pwr_lane_good
      rises): u_clamp_lane0.g_gate[2].u_gate/Y (u_lane0/scan_out[0]) is x (0 of 9 controls not 1, 1 of
      96 gates not 0, rail on, pwr_lane_good 1)

  The gate reads unknown because the lane is powered but its clock has not yet run. Run once by hand
  through the whole sequence (304 s), the same copy passed both steps and the power-down between them
  with no error, and failed first at the same point of scenario 1 (1701.819 ns), which shows that only
  the clamp watch sees it.

Not checked
-----------

The simulation has no delays, and the clamps are sampled twice a core cycle, so a glitch between the
samples is not seen. Each scenario is run at one timing only: POWER_DOWN lands at one point of the
reset hold and the loss at another. Not run are a loss before the lanes' clock starts, a POWER_DOWN
that meets a step waiting for power (held until the step ends), and the scenarios on the top's RTL.

Release 1.3
-----------

In the release run of release 1.3 (``runs/release-1.3.rst``), on its final netlists with the
sequencer's ECO, at 6 threads, ``make power-cycle-sim`` passed: 4,246 core cycles, every step matching
the model, no top output unknown, and 1,466 clamp samples with no clamp open. Both broken copies failed
as they must, at the same points as above.

==========  =============  ===========  ==================  ==========  =================
Scenario    Clamp samples  Lane clock   Lane reset          Off time    Result
                           cycles       released
==========  =============  ===========  ==================  ==========  =================
1           562            0            no                  72          pass
2           459            11           no                  72          pass
3           445            12           no                  69          pass
==========  =============  ===========  ==================  ==========  =================

In scenario 1 the request now falls at 1,707.4 ns, 6 ns before it fell on release 1.2's netlists, and
the lanes' clock does not run.


Release 1.4
-----------

In the release run of release 1.4 (``runs/release-1.4.rst``), on its final netlists with the ECO of
the lanes' power-good and the CONFIG error, at 6 threads, ``make power-cycle-sim`` passed with the
same figures as release 1.3: 4,246 core cycles, every step matching the model, no top output unknown,
1,466 clamp samples with no clamp open (562, 459 and 445 in scenarios 1 to 3), off times of 72, 72 and
69 core cycles, and the request falling at 1,707.4 ns in scenario 1 with the lanes' clock still. Both
broken copies failed as they must.
