Release 1.1
===========

Release 1.1 is the layout that commit ``abada84`` builds: lane route 5 (``runs/lane-route-5.rst``) and top
route 9c (``runs/top-route-9.rst``). The commits after it add the records of this run and a wider tolerance for the IR
maps' own check (``ab155f8``, below), which was reverted (``6e8a954``); no file that the build or the
sign-off command reads differs from ``abada84``.

**Both levels are signed off; the engine is not.** The lane gives SIGNOFF PASS (lane sign-off 11) and
the top with its eight lanes SIGNOFF PASS (top sign-off 6, 29 checks passed, DRC and LVS among them).
Two of the project's own checks in ``make signoff`` fail: flat timing of the top with its eight lanes,
and the IR maps, on their check that the drop reports come from one run (below).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``abada84``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. Until 17:16 a run of the sign-off command's
clocks and slack checks on route 9c's work tree ran beside it at 6 jobs. It started at 16:09:30 UTC on
2026-12-21 and ended at 18:41:20, 2 h 32 min. The top's sign-off run took 2 h 17 min (8,174 s to its last check). The final DEF of
the top equals the one that the work tree built as route 9c, and the lane's equals that of the release
run of ``6fa63bf``. Its parts, in the order they ended::

  lane-final, lane-gds, lane-views   passed  16:11:16
  top-final, top-gds                 passed  16:22:49   (beside the lane's sign-off)
  lane-signoff                       passed  16:23:14   SIGNOFF PASS lmh_lane
  lane-final-check                   passed  16:24:35
  scan-sim, reset-sim                passed  16:24:48
  flat-timing                        FAILED  16:25:48
  test-flat-timing                   passed  16:25:57
  power-cycle-sim                    passed  16:32:53
  top-check, upf-check               passed  16:33:49
  mutant-proofs                      passed  16:36:54
  handoff                            passed  16:37:19   every view built; the lane model check passes
  top-signoff                        passed  18:41:07   SIGNOFF PASS lmh_top
  ir-maps                            FAILED  18:41:20   the IR maps' one-run check, on VDD_LANE

The top's last lines::

            note: the deck ran on 498 of the die's 2490 windows; --seed draws others
            note: 396602 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  clocks       24 of 24 items passed, 7053 s
    PASS  constrained  26 of 26 items passed, 7053 s
    PASS  exceptions   3 of 3 items passed, 7053 s
    PASS  sdc          33 of 33 items passed, 7054 s
    PASS  ir           3 of 3 items passed, 7829 s
            note: static, with ideal supplies: VDD at the 132 points of power.sources; VDD_LANE at the 504 points of power.sources; VSS at the 1122 points of power.sources
    PASS  routing      6 of 6 items passed, 8174 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_weight_rate_pct=100 bench_step_cycles=33285 bench_compute_start_ns=735 bench_compute_end_ns=28062 synth_cells=20289 die_area_um2=2.4798e+05 core_area_um2=2.4408e+05 cell_area_um2=4629.7 wire_length_um=5.4453e+05 power_mw=428.27 period_ns=0.833 setup_slack_ns=0.029923 hold_slack_ns=0.004481 timed_endpoints=38654 exceptions=28 excepted_endpoints=1129 max_delays_ns=0.833
    SIGNOFF PASS lmh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: failed: flat-timing ir-maps

The lane's run ended ``SIGNOFF PASS lmh_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Every check of the top's run passed, among them DRC, LVS, the grid, clocks (24
items), electrical (19), slack (51) and IR (3). ``signoff run --release`` was not run. The figures went to ``runs/signoff.csv``.

Figures
-------

=============================================  ==========================  ==========================
Figure                                         Release run of ``6fa63bf``  Release 1.1
=============================================  ==========================  ==========================
Lane setup at SS / hold (worst corner)         +24.4 / +8.7 ps             +24.4 / +8.7 ps
Lane static drop (VDD / VSS)                   0.34% / 0.34%               0.34% / 0.34%
Lane power, sustained compute                  51.58 mW                    51.58 mW
Top setup at SS                                +30.2 ps                    +29.9 ps
Top hold (FF)                                  +4.46 ps                    +4.48 ps
Top shift setup at SS                          +628.3 ps                   +628.3 ps
Top clocks, port registers from the mean       42.7 ps, 13 over (FAIL)     38.6 ps at most (PASS)
Top clock slew at TT                           62.8 ps (FAIL)              39.7 ps (PASS)
Top static drop VDD / VDD_LANE / VSS           0.81 / 1.18 / 1.05%         0.81 / 1.18 / 1.05%
Top power                                      428.3 mW                    428.3 mW
Top cells placed (``make top-check``)          34,399                      34,419
Flat timing, func setup SS                     -20.9 ps                    -21.2 ps
Lane model, largest difference                 0.75 ps (FF)                0.75 ps (FF)
=============================================  ==========================  ==========================

``make ir-maps`` stopped on ``VDD_LANE``, as in the release run of ``6fa63bf``: the solver printed the
worst drop as 8.28e-03 V while its voltage report's worst lane pin reads 8.286 mV, 0.6 of a unit of the
last printed digit beyond rounding, and the script takes that for files of two runs. A copy of the
script that allowed one unit (``ab155f8``) drew the maps in ``runs/`` (``ir_lmh_top_VDD.png``,
``ir_lmh_top_VDD_LANE.png``, ``ir_lmh_top_VSS.png``, ``ir_lmh_lane_VDD.png``, ``ir_lmh_lane_VSS.png``), run
by hand on this run's reports with the arguments of ``make ir-maps``. That change weakened the check and
was reverted (``6e8a954``), so ``make ir-maps`` stays a listed miss. The worst lane cell of ``VDD_LANE``
reads 10.6 mV (1.52%) with both levels' drops added, against 2.4%, and of ``VSS`` 7.84 mV (1.12%). The
lanes' pin shapes had no node of the top's grid at their middle, so the map takes each lane's one value
from the top's report along its ``VDD_LANE`` pins, as its caption says.

Open items
----------

* Flat timing of the top with its eight lanes: the functional setup at SS misses by 21.2 ps (-4,045 ps in
  all) on the weight and hidden-state inputs; every other mode and corner meets it. The lanes'
  registers are clocked 54.3 ps (SS) and 43.3 ps (FF) after the top's, and flat timing counts the port
  budgets from the mean of both. Five attempts missed (``runs/top-route-8.rst``, ``runs/top-route-9.rst``).
* The top's routed cell count, 34,419, is 2,419 over the specification's plan of 32,000.
* Mutants lane 102 and top 109 survive the testbenches; they change an output only after inputs that
  the interface rules out.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.
* ``make ir-maps`` fails on ``VDD_LANE`` (printed 8.28e-03 V against 8.286 mV in the voltage report).
