Release 1.2
===========

Release 1.2 is the layout that commit ``1c2908e`` builds. It is the layout of release 1.1 (lane route 5
and top route 9c): the final DEFs of both levels equal those of the release run of ``abada84``. The only
change since release 1.1 is the IR maps' check that their reports come from one run (below).

**Both levels are signed off, and every project check in that run passes but flat timing.** The lane
gives SIGNOFF PASS (lane sign-off 12) and the top with its eight lanes SIGNOFF PASS (top sign-off 7, 29
checks passed, DRC and LVS among them). Flat timing of the top with its eight lanes misses the functional
setup at SS by 21.2 ps, as in release 1.1, after five attempts (``runs/top-route-8.rst``,
``runs/top-route-9.rst``).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``1c2908e``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. Beside it ran, at 4 threads or fewer, the
simulations and proofs of the checks added after it, and from 21:08 to 21:20 a trial build of the
sequencer fix (``runs/sequencer-fix-trial.rst``). It started at 19:41:23 UTC on
2026-12-21 and ended at 21:39:17, 1 h 58 min. The top's sign-off run took 1 h 44 min (6,072 s to its last
check). Its parts, in the order they ended::

  lane-final, lane-gds, lane-views   passed  19:43:05
  top-final, top-gds                 passed  19:54:13   (beside the lane's sign-off)
  lane-signoff                       passed  19:55:39   SIGNOFF PASS lmh_lane
  lane-final-check                   passed  19:57:05
  scan-sim, reset-sim                passed  19:57:18
  flat-timing                        FAILED  19:58:17   func SS setup -21.2 ps
  test-flat-timing                   passed  19:58:28
  power-cycle-sim                    passed  20:06:11
  top-check, upf-check               passed  20:07:22
  mutant-proofs                      passed  20:10:01
  handoff                            passed  20:10:24   every view built; the lane model check passes
  top-signoff                        passed  21:38:33   SIGNOFF PASS lmh_top
  ir-maps                            passed  21:39:17

The top's last lines::

    PASS  clocks       24 of 24 items passed, 5218 s
    PASS  constrained  26 of 26 items passed, 5218 s
    PASS  exceptions   3 of 3 items passed, 5218 s
    PASS  sdc          33 of 33 items passed, 5219 s
    PASS  ir           3 of 3 items passed, 5726 s
            note: static, with ideal supplies: VDD at the 132 points of power.sources; VDD_LANE at the 504 points of power.sources; VSS at the 1122 points of power.sources
    PASS  routing      6 of 6 items passed, 6072 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: failed: flat-timing

The lane's run ended ``SIGNOFF PASS lmh_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. ``signoff run --release`` was not run. The figures that went to
``runs/signoff.csv`` equal those of release 1.1.

Figures
-------

Every figure of the sign-off runs equals release 1.1's (``runs/release-1.1.rst``): lane setup +24.4 ps
at SS and hold +8.7 ps, top setup +29.9 ps at SS and hold +4.48 ps at FF, shift setup +628.3 ps, port
registers within 38.6 ps of the mean clock arrival against 41.65 ps, clock slew 39.7 ps at TT, static
drop 0.81% (``VDD``), 1.18% (``VDD_LANE``) and 1.05% (``VSS``), 428.3 mW, 34,419 top cells. Flat timing
reads the same six lines as in release 1.1::

  flat func SS: setup WNS -21.2 ps, TNS -4044.9 ps, hold WNS 27.8 ps, TNS 0.0 ps, FAIL
  flat func FF: setup WNS 123.7 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat shift SS: setup WNS 624.3 ps, TNS 0.0 ps, hold WNS 27.8 ps, TNS 0.0 ps, PASS
  flat shift FF: setup WNS 733.4 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat lanes_off SS: setup WNS 19.8 ps, TNS 0.0 ps, hold WNS 11.3 ps, TNS 0.0 ps, PASS
  flat lanes_off FF: setup WNS 155.5 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps, PASS

The IR maps
-----------

In releases 1.0 and 1.1 the maps' script checked that the solver's printed worst drop rounds to the
worst drop in its voltage report. Those are two different figures. The solver prints the worst of its
grid's nodes, while the voltage report gives each instance's own terminal node, which hangs below the
grid by its own connection and can read more: lane 5's terminal reads 8.286 mV and the grid's worst
node 8.28e-03 V. The check now compares the log only with figures that a report holds in full: the
current report's count of segments (exactly), and its largest and mean current, within the rounding of
both files. The voltage report is tied to the run by the order in which the run writes its files (the
solver's deck, then both reports, then the end of its log), and that is all that ties it. On this run
it passes for all five nets, and ``make ir-maps`` drew the maps in ``runs/`` (``ir_lmh_top_VDD.png``,
``ir_lmh_top_VDD_LANE.png``, ``ir_lmh_top_VSS.png``, ``ir_lmh_lane_VDD.png``, ``ir_lmh_lane_VSS.png``).
The worst lane cell of ``VDD_LANE`` reads 10.6 mV (1.52%) with both levels' drops added, against 2.4%,
and of ``VSS`` 7.84 mV (1.12%).

Checks added after the release
------------------------------

Two changes landed after ``1c2908e`` and were run on this release's final netlists in a work tree, not
in the release run:

* ``make mutant-proofs`` now also proves lane 102 and top 109 equivalent under the interface's frame
  and start rules (``runs/mutant-proofs.rst``). On the merged main it gave ``mutant-proof: 8 mutants,
  every verdict as expected``.
* ``make power-cycle-sim`` now cuts three power-ups short and watches every clamp in every core cycle
  (``runs/sim-checks-2.rst``). No clamp opened in 1,485 samples, but the run fails on scenario 1: after
  a POWER_DOWN that came before ``pwr_lane_good`` rose, the lanes' clock ran 5 cycles, with their reset
  asserted and the clamps closed. So a ``make signoff`` of the current main fails that check. The fix in
  the power sequencer is on a branch, and its layout has not closed yet
  (``runs/sequencer-fix-trial.rst``).

Open items
----------

* Flat timing: functional setup at SS misses by 21.2 ps (-4,045 ps in all) on the weight and
  hidden-state inputs, after five attempts.
* ``make power-cycle-sim``: the lanes' clock runs 5 cycles in a power-up that a POWER_DOWN has stopped
  (scenario 1), on this release's netlists.
* The top's routed cell count, 34,419, is 2,419 over the specification's plan of 32,000.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.
