Release 1.3
===========

Release 1.3 is the layout that commit ``8568724`` builds. Its floorplan, placement, clock tree and
routing are those of releases 1.1 and 1.2: the top's placement, tree and global-route DEFs equal
release 1.2's, and so does the lane's final DEF. The top's final stage adds the power sequencer's fix
as an ECO of 16 gates (``runs/sequencer-eco.rst``), so that a power-up stopped by POWER_DOWN before
``pwr_lane_good`` rises no longer starts the lanes' clock.

**Both levels are signed off, and every project check in that run passes but flat timing.** The lane
gives SIGNOFF PASS (lane sign-off 13) and the top with its eight lanes SIGNOFF PASS (top sign-off 8, 29
checks passed, equiv and rtl against the new RTL, DRC and LVS among them). The power-cycle simulation,
which failed on release 1.2's netlists, passes. Flat timing of the top with its eight lanes misses the
functional setup at SS by 21.1 ps after five attempts (``runs/top-route-8.rst``, four attempts at the
lanes' clock, and ``runs/top-route-9.rst``, a fifth at the port budgets).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``8568724``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. For its first 10 minutes it ran beside the end
of a first run on an earlier form of these commits (below), and from 00:30 to 00:42 beside CI. It
started at 23:57:25 UTC on 2026-12-21 and ended at 01:39:28 on 2026-12-22, 1 h 42 min. The top's
sign-off run took 1 h 29 min (5,317 s to its last check). Its parts, in the order they ended::

  lane-final, lane-gds, lane-views   passed  23:58:42
  top-synth                          passed  23:58:50
  lane-signoff                       passed  00:08:03   SIGNOFF PASS lmh_lane
  lane-final-check                   passed  00:09:00
  top-final, top-gds                 passed  00:09:54   (beside the lane's sign-off)
  scan-sim, reset-sim                passed  00:10:03
  flat-timing                        FAILED  00:10:44   func SS setup -21.1 ps
  test-flat-timing                   passed  00:10:51
  power-cycle-sim                    passed  00:22:44
  top-check, upf-check               passed  00:23:27
  mutant-proofs                      passed  00:27:47   8 mutants, every verdict as expected
  handoff                            passed  00:28:06   every view built; the lane model check passes
  top-signoff                        passed  01:38:45   SIGNOFF PASS lmh_top
  ir-maps                            passed  01:39:28

The top's last lines::

    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 175 s
    PASS  mutants      2 of 2 items passed, 610 s
            note: survivor 109 (control): rtl/lmh_merge.sv:146: u_lane2.u_merge.own_fill stuck at 1 as the condition of 'own[own_fill_rank] <= list_data;', in the logic of u_lane2.u_merge.own
    PASS  lvs          7 of 7 items passed, 1053 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lmh_lane
    PASS  placement    4 of 4 items passed, 2024 s
    PASS  power        4 of 4 items passed, 2342 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 735 to 28062 ns of the run's 28351.4
            note: each lmh_lane counts with the 51.58 mW of its own run
    PASS  electrical   19 of 19 items passed, 2673 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 2674 s
    PASS  slack        51 of 51 items passed, 2675 s
            note: timed by the project's Liberty views as given, not flat: lmh_lane
    PASS  corners      14 of 14 items passed, 2675 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  drc          3 of 3 items passed, 3334 s
            note: the deck ran on 498 of the die's 2490 windows; --seed draws others
            note: 396604 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  constrained  26 of 26 items passed, 3994 s
    PASS  clocks       24 of 24 items passed, 3994 s
    PASS  exceptions   3 of 3 items passed, 3994 s
    PASS  sdc          33 of 33 items passed, 3995 s
    PASS  crossings    12 of 12 items passed, 4029 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/pwr_lane_good
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         9 of 9 items passed, 4187 s
    PASS  macros       7 of 7 items passed, 4459 s
            note: fakeram_256x128 is not placed at this level, so its views were not compared
            note: fakeram_32x46 is not placed at this level, so its views were not compared
    PASS  ir           3 of 3 items passed, 5037 s
            note: static, with ideal supplies: VDD at the 132 points of power.sources; VDD_LANE at the 504 points of power.sources; VSS at the 1122 points of power.sources
    PASS  routing      6 of 6 items passed, 5317 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_weight_rate_pct=100 bench_step_cycles=33285 bench_compute_start_ns=735 bench_compute_end_ns=28062 synth_cells=20231 die_area_um2=2.4798e+05 core_area_um2=2.4408e+05 cell_area_um2=4631
    SIGNOFF PASS lmh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: failed: flat-timing

The lane's run ended ``SIGNOFF PASS lmh_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. ``signoff run --release`` was not run. The figures that went to
``runs/signoff.csv`` are committed with this record.

A first run of the same flow, on an earlier form of these commits that read the base netlist from a
committed copy, was stopped in the top's sign-off, since netlists are not kept in the repository. Up to
there it gave the same results, and its final DEFs equal this run's.

Figures
-------

========================================  ==================  ==================
Figure                                    Release 1.2         Release 1.3
========================================  ==================  ==================
Top setup, func SS (ps)                   +29.9               +29.7
Top hold, FF (ps)                         +4.48               +4.48
Top hold, func SS (ps)                    +23.3               +23.0
Top shift setup, SS (ps)                  +628.3              +628.3
Top clock slew, TT (ps)                   39.7                39.6
Static drop VDD, VDD_LANE, VSS            0.81%, 1.18%,       0.81%, 1.18%,
                                          1.05%               1.05%
Top power (mW)                            428.3               428.3
Top cells placed                          34,419              34,435
Synthesis cells (files.synth)             20,289              20,231
Lane setup SS / hold (ps)                 +24.4 / +8.7        +24.4 / +8.7
========================================  ==================  ==================

The synthesis figure is that of ``files.synth``, the synthesis of the RTL, which equiv compares with.
In release 1.3 that is the new RTL's synthesis; the layout was built from the base synthesis of
20,289 cells, as before. The 16 more placed cells are the ECO's.

Flat timing::

  flat func SS: setup WNS -21.1 ps, TNS -4196.7 ps, hold WNS 27.8 ps, TNS 0.0 ps, FAIL
  flat func FF: setup WNS 123.7 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat shift SS: setup WNS 624.5 ps, TNS 0.0 ps, hold WNS 27.8 ps, TNS 0.0 ps, PASS
  flat shift FF: setup WNS 733.4 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat lanes_off SS: setup WNS 19.8 ps, TNS 0.0 ps, hold WNS 11.3 ps, TNS 0.0 ps, PASS
  flat lanes_off FF: setup WNS 155.5 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps, PASS

``make ir-maps`` drew the maps in ``runs/`` again from this run's reports: the worst lane cell of
``VDD_LANE`` reads 10.6 mV (1.52%) with both levels' drops added, against 2.4%, and of ``VSS`` 7.84 mV
(1.12%), as in release 1.2.

The power-cycle simulation's results on this run are in ``runs/sim-checks-2.rst`` (Release 1.3).

The top's configuration had no ``[frozen]`` table in this run. The one added after it passed on this
run's layout (``runs/sequencer-eco.rst``, Frozen table).

A whole ``make signoff`` of ``b6687b1``, which adds the frozen table, was started at 01:58 from a clean
clone to confirm it, and did not finish: the machine's disk filled with other build folders kept beside
it, and from 02:13 its parts failed with ``No space left on device``. Up to then it built the same
layouts (final DEFs of both levels equal to this run's), the lane gave SIGNOFF PASS again, flat timing
read the same -21.1 ps, and the top's sign-off run had passed lock, size, structure, equiv, design,
bench, rtl, gatesim, coverage, placement, frozen (4 of 4 items), mutants and lvs before its drc check
stopped with an error. It counts for nothing else.

A second one, of ``8d76ffd`` (the record above, with nothing else changed since ``b6687b1``), ran from
a clean clone from 02:48:42 to 04:38:14 (1 h 50 min), beside CI for its first 12 minutes. It built the
same layouts and ended ``SIGNOFF PASS lmh_lane: 28 passed`` (lane sign-off 14) and ``SIGNOFF PASS
lmh_top: 30 passed; not applicable: antenna, rebuilt, faults, record`` (top sign-off 9, with frozen:
2,481 cells added, none removed, 157 resized, 11 moved, 4,173 nets rerouted). Every project check
passed but flat timing, at the same -21.1 ps, and every sign-off figure that went to
``runs/signoff.csv`` equals this run's.

Open items
----------

* Flat timing: functional setup at SS misses by 21.1 ps (-4,197 ps in all) on the weight and
  hidden-state inputs, after five attempts.
* The top's routed cell count, 34,435, is 2,435 over the specification's plan of 32,000.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.
