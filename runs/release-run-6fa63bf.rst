Release run of 6fa63bf
======================

This run was to be release 1.1: the layout of top route 9b (``runs/top-route-9.rst``) on lane route 5
(``runs/lane-route-5.rst``), commit ``6fa63bf``. The top did not sign off in it, so it is not a release.
An earlier start of the same run on ``1ab4a3f`` (the same layout; ``6fa63bf`` adds only notes on the
tools) was cut off by a shutdown of the machine during the top's sign-off run and left no result.

**Nothing was signed off at the top.** The lane gives SIGNOFF PASS (lane sign-off 10). The top gives
SIGNOFF FAIL (top sign-off 5) on five items of its clocks check, and two of the project's own checks
fail: flat timing of the top with its eight lanes, and the IR maps.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``6fa63bf``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. It started at 13:36:53 UTC on 2026-12-21 and
ended at 16:14:06, 2 h 37 min. The top's sign-off run took 2 h 19 min (8,315 s to its last check);
from 14:45 on, trials of the top's ECO ran beside it at 6 threads (``top-route-9.rst``). Its parts, in
the order they ended::

  lane-final, lane-gds, lane-views   passed  13:39:04
  top-final, top-gds                 passed  13:52:12   (beside the lane's sign-off)
  lane-signoff                       passed  13:53:02   SIGNOFF PASS lmh_lane
  lane-final-check                   passed  13:54:48
  scan-sim, reset-sim                passed  13:55:11
  flat-timing                        FAILED  13:56:30
  test-flat-timing                   passed  13:56:44
  power-cycle-sim                    passed  14:06:39
  top-check, upf-check               passed  14:07:54
  mutant-proofs                      passed  14:11:26
  handoff                            passed  14:11:55   every view built; the lane model check passes
  top-signoff                        FAILED  16:13:50   SIGNOFF FAIL lmh_top, on clocks
  ir-maps                            FAILED  16:14:06

The top's last lines::

    FAIL  clocks       19 of 24 items passed, 6640 s
            fail port_skew/func/SS/core_clk: 0.042707 ns (at most 0.04165), u_hs_loader.beat[16]$_DFF_P_/CLK at 0.5573, mean 0.6; 13 of 856 port registers over
            fail slew/func/TT: 62.811 ps (at most 60), u_power_seq.lane_clock_enable$_SDFF_PP0_/CLK; 1 of 5658 pins over
            fail slew/shift/TT: 62.811 ps (at most 60), u_power_seq.lane_clock_enable$_SDFF_PP0_/CLK; 1 of 5658 pins over
            fail port_skew/lanes_off/SS/core_clk: 0.042707 ns (at most 0.04165), u_hs_loader.beat[16]$_DFF_P_/CLK at 0.5573, mean 0.6; 13 of 860 port registers over
            fail slew/lanes_off/TT: 62.811 ps (at most 60), u_power_seq.lane_clock_enable$_SDFF_PP0_/CLK; 1 of 5658 pins over
    ...
    PASS  ir           3 of 3 items passed, 7772 s
    PASS  routing      6 of 6 items passed, 8315 s
    SIGNOFF FAIL lmh_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: failed: flat-timing top-signoff ir-maps

Every other check of the top passed, DRC, LVS, the grid, electrical (19), slack (51) and IR (3) among
them. The figures went to ``runs/signoff.csv``; the release run of ``abada84`` wrote them again.

What failed, and why
--------------------

* Clocks: the loader's own clock branch lay 32.7 ps (SS) and 28.7 ps (FF) before the mean of the top's
  registers, its earliest register 1.05 ps over the 5% of the period, and one register hung on a trunk
  net of the tree read 62.8 ps of clock slew at TT against 60. Both come from choices that the tree's
  stage made on estimated wires. Route 9c mends them in the ECO (``top-route-9.rst``, commit
  ``abada84``).
* Flat timing: the functional setup at SS misses by 20.9 ps (-5,308 ps in all) on the weight and
  hidden-state inputs, as on route 9b in the work tree; every other mode and corner met it.
* IR maps: ``scripts/ir_map.py`` stopped on ``VDD_LANE``, whose solver printed its worst drop as
  8.28e-03 V while its voltage report's worst lane pin reads 8.286 mV; the script took that for two
  runs' files. A copy that allowed one unit of the last printed digit (``ab155f8``, reverted by
  ``6e8a954`` as a weaker check) drew every map from this run's reports (not committed as pictures);
  the worst lane cell of
  ``VDD_LANE`` read 10.6 mV (1.52%) with both levels' drops added, against 2.4%.

Figures
-------

=============================================  ==========================
Figure                                         This run
=============================================  ==========================
Lane setup at SS / hold (worst corner)         +24.4 / +8.7 ps
Lane static drop (VDD / VSS)                   0.34% / 0.34%
Lane power, sustained compute                  51.58 mW
Top setup at SS                                +30.2 ps
Top hold (FF)                                  +4.46 ps
Top shift setup at SS                          +628.3 ps
Top static drop VDD / VDD_LANE / VSS           0.81 / 1.18 / 1.05%
Top power                                      428.3 mW
Top cells placed (``make top-check``)          34,399
Top cells at synthesis                         20,289
Flat timing, func setup SS                     -20.9 ps
Lane model, largest difference                 0.75 ps (FF)
=============================================  ==========================
