Release 1.4
===========

Release 1.4 is the layout that commit ``7742208`` builds. Its floorplan, placement, clock tree and
routing are still those of releases 1.1 to 1.3, built from the base netlist (MD5 ``df2d4eb7``). The
top's final stage makes three RTL changes as an ECO: the power sequencer's of release 1.3, and the two
of ``runs/power-good-eco.rst``, in which each lane's clamp reads the sequencer's synchronized
power-good and a START with an illegal HIDDEN sets ERROR.CONFIG also while BUSY is 1.

**Both levels give SIGNOFF PASS, and every project check in that run passes but flat timing.** The
lane (lane sign-off 15) and the top with its eight lanes (top sign-off 10, 29 checks passed, equiv and
rtl against the new RTL, frozen, DRC and LVS among them) pass. Flat timing of the top with its eight
lanes misses the functional setup at SS by 18.7 ps, after the five attempts of releases 1.2 and 1.3.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``7742208``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. For its first 15 minutes it ran beside a
power-cycle simulation of 6 threads on the trial build. It started at 20:58:36 UTC on 2026-12-22 and
ended at 22:49:39, 1 h 51 min. The top's sign-off run took 1 h 37 min (5,821 s to its last check).
Its parts, in the order they ended::

  lane-final, lane-gds, lane-views   passed  21:00:20
  top-synth                          passed  21:00:26
  top-final                          passed  21:09:56   (beside the lane's sign-off)
  lane-signoff                       passed  21:10:27   SIGNOFF PASS lmh_lane
  top-gds                            passed  21:10:45
  lane-final-check                   passed  21:11:35
  scan-sim, reset-sim                passed  21:11:46
  flat-timing                        FAILED  21:12:40   func SS setup -18.7 ps
  test-flat-timing                   passed  21:12:51
  power-cycle-sim                    passed  21:26:11
  top-check, upf-check               passed  21:27:03
  mutant-proofs                      passed  21:31:40   8 mutants, every verdict as expected
  handoff                            passed  21:32:00   every view built; the lane model check passes
  top-signoff                        passed  22:48:54   SIGNOFF PASS lmh_top
  ir-maps                            passed  22:49:39

The top's last lines::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  rtl          6 of 6 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 211 s
    PASS  frozen       4 of 4 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 374 s
    PASS  crossings    12 of 12 items passed, 1767 s
            note: listed with a reason, and not verified: other/pwr_lane_good
    PASS  lvs          7 of 7 items passed, 2993 s
    PASS  slack        51 of 51 items passed, 3386 s
    PASS  drc          3 of 3 items passed, 3851 s
            note: 395989 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           3 of 3 items passed, 4982 s
    PASS  clocks       24 of 24 items passed, 5393 s
    PASS  routing      6 of 6 items passed, 5821 s
    SIGNOFF PASS lmh_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lane's run ended ``SIGNOFF PASS lmh_lane: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The clone has no locked limits beside it, so lock had nothing to
compare in this run; ``signoff lock`` on the work tree at the same commit gave LOCK PASS. ``signoff
run --release`` was not run. The figures that went to ``runs/signoff.csv`` are committed with this
record.

Figures
-------

========================================  ==================  ==================
Figure                                    Release 1.3         Release 1.4
========================================  ==================  ==================
Top setup, func SS (ps)                   +29.7               +34.4
Top hold, FF (ps)                         +4.48               +4.45
Top hold, func SS (ps)                    +23.0               +24.2
Top shift setup, SS (ps)                  +628.3              +628.5
Top port registers' clock, SS (ps)        38.6                38.5 (of 41.65)
Top clock slew, TT (ps)                   39.6                39.7
Static drop VDD, VDD_LANE, VSS            0.81%, 1.18%,       0.81%, 1.18%,
                                          1.05%               1.05%
Top power (mW)                            428.3               428.2
Top cells placed                          34,435              34,415
Synthesis cells (files.synth)             20,231              20,245
Top mutants caught                        all but 109         30 of 30
Frozen: cells added, removed, resized     2,481, 0, 157       2,478, 17, 453
Frozen: cells moved, nets rerouted        11, 4,173           113, 4,587
Lane setup SS / hold (ps)                 +24.4 / +8.7        +24.4 / +8.7
========================================  ==================  ==================

The lane's layout and figures are those of release 1.3. The synthesis figure is that of
``files.synth``, the synthesis of the RTL that equiv compares with; the layout is built from the base
synthesis of 20,289 cells. Of the 17 cells removed, 8 are the lanes' first synchronizer flops and one
is the AND5 of the CONFIG error.

Flat timing::

  flat func SS: setup WNS -18.7 ps, TNS -3400.6 ps, hold WNS 24.2 ps, TNS 0.0 ps, FAIL
  flat func FF: setup WNS 124.2 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat shift SS: setup WNS 624.3 ps, TNS 0.0 ps, hold WNS 24.2 ps, TNS 0.0 ps, PASS
  flat shift FF: setup WNS 733.4 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps, PASS
  flat lanes_off SS: setup WNS 30.8 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps, PASS
  flat lanes_off FF: setup WNS 155.4 ps, TNS 0.0 ps, hold WNS 13.9 ps, TNS 0.0 ps, PASS

The power-cycle simulation on this run's netlists: 4,246 core cycles, lanes off 7 times, 1,466 clamp
samples with none open, no top output unknown, and both broken copies failed as they must. The scan
shift simulation passed every chain, with ``pwr_lane_req`` sampled 6,308 times in scan mode. ``make
top-check``: 11.2% SLVT (3,838 of 34,415 cells), channels of 9.966 to 10.014 um, every one of the 96
lane outputs through one clamp gate.

``make ir-maps`` drew the maps in ``runs/`` again from this run's reports: the worst lane cell of
``VDD_LANE`` reads 10.6 mV (1.52%) with both levels' drops added, against 2.4%, and of ``VSS`` 7.84 mV
(1.12%), as in release 1.3.

Open items
----------

* Flat timing: functional setup at SS misses by 18.7 ps (-3,401 ps in all) on the weight and
  hidden-state inputs.
* The top's routed cell count, 34,415, is 2,415 over the specification's plan of 32,000.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.

Step-time figures
-----------------

The specification's figures for the load and the shortest step were measured on the RTL of this
release (``f7c09bc``, the same RTL as ``7742208``) with a scratch copy of
the top testbench, not committed, that runs the ``one_row`` case (H = 256, one row) twice more with
the lanes on after ``+test=one_row``'s own steps, reads CYCLE_COUNT after each, and counts the core
cycles from the first ``hs_tready`` to the first ``w_ready``. The simulator at seed 1, once with the
package's ``LANE_WEIGHTS`` = 4 and once with a copy set to 8::

  LANE_WEIGHTS 4: MEASURE load: first hs_tready to first w_ready 86 cycles
                  MEASURE shortest step CYCLE_COUNT 388 (H 256 rows 1)
  LANE_WEIGHTS 8: MEASURE load: first hs_tready to first w_ready 86 cycles
                  MEASURE shortest step CYCLE_COUNT 356 (H 256 rows 1)

Both runs ended BENCH PASS. The load's 86 cycles are H / 4 + 22 at H = 256; the H / 4 + 22 of other
sizes (1,046 at H = 4,096) was not measured.
