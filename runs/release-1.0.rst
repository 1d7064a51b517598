Release 1.0
===========

Release 1.0 is the layout that commit ``cd584ec`` builds. The release commit, whose message begins
with "Release 1.0", adds only this record, the figures and pictures of the run below and the README
and integration notes that cite them; no file that the build, the checks or the sign-off command read
differs from ``cd584ec``.

**The engine is not signed off.** Both levels give SIGNOFF PASS, but two of the project's own checks
in ``make signoff`` fail: flat timing of the top with its eight lanes, and the lane's timing model
check at the end of ``make handoff`` (below).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` on a fresh ``git clone`` of ``cd584ec``, with ``build/`` linked
to an empty folder, on the 15-core machine: the layout stages at 6 threads, the lane's sign-off run at
6 jobs and the top's at 8, beside the project's checks. It started at 04:25:48 UTC on 2026-12-21 and
ended at 08:14:31, 3 h 48 min 43 s (``time``: 228m42.6s real, 1232m13.6s user). The top's sign-off
run alone took 3 h 21 min (12,059 s to its last check). The final DEF of the top equals the one that
the work tree built from the same commit. Its parts, in the order they ended::

  lane-final, lane-gds, lane-views   passed  04:28:54
  top-final, top-gds                 passed  04:42:14   (beside the lane's sign-off)
  lane-signoff                       passed  04:49:53   SIGNOFF PASS lmh_lane
  lane-final-check                   passed  04:51:57
  scan-sim, reset-sim                passed  04:52:18
  flat-timing                        FAILED  04:54:00
  test-flat-timing                   passed  04:54:18
  power-cycle-sim                    passed  05:05:46
  top-check, upf-check               passed  05:07:17
  mutant-proofs                      passed  05:11:26
  handoff                            FAILED  05:12:00   every view built; the lane model check fails
  top-signoff                        passed  08:13:23   SIGNOFF PASS lmh_top
  ir-maps                            passed  08:14:31

Its last lines::

    PASS  ir           3 of 3 items passed, 11244 s
    PASS  routing      6 of 6 items passed, 12059 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: ir-maps passed at 08:14:31
    lmh_lane VDD: build/ir_maps/ir_lmh_lane_VDD.png, worst 2.77 mV (0.40% of 0.7 V) at clkbuf_leaf_18_clk
    lmh_lane VSS: build/ir_maps/ir_lmh_lane_VSS.png, worst 2.95 mV (0.42% of 0.7 V) at clkbuf_leaf_18_clk
  make signoff: failed: flat-timing handoff

The lane's run ended ``SIGNOFF PASS lmh_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Every check of the top's run passed, among them DRC (498 of the die's 2,490
windows, as the command draws them), LVS, the grid, clocks (24 items), electrical (19), slack (51) and
IR (3). ``signoff run --release`` was not run. The figures went to ``runs/signoff.csv``.

Figures against the README
--------------------------

The README's figures before this run came from top route 7h's separate runs of the sign-off command
(``42035f6``) and lane sign-off 7 (``677258f``).

=============================================  ========================  ==========================
Figure                                         README before the run     Release run
=============================================  ========================  ==========================
Lane setup at SS / hold (worst corner)         +20.7 / +4.9 ps           +20.7 / +4.9 ps
Lane static drop (VSS)                         0.42%                     0.42%
Lane power, sustained compute                  51.5 mW                   51.46 mW
Top setup at SS                                +17.1 ps (``w_data``)     +17.1 ps (``w_data[264]``)
Top hold at FF                                 +13.7 ps                  +13.7 ps
Top shift setup at SS                          +617.7 ps                 +617.7 ps
Top slews at SS                                328.2 ps, 7 pins over     248.2 ps worst, 19 of 19
Top static drop VDD / VDD_LANE / VSS           0.83 / 1.18 / 1.03%       0.83 / 1.18 / 1.03%
Top power                                      n/a                       427.5 mW
Top clocks: port registers from the mean       within 5% (24 of 24)      28.7 ps at most (24 of 24)
Top cells placed                               32,978                    32,978
Flat timing, func setup SS / hold FF           -23.1 / -5.6 ps           -23.1 / -5.6 ps
Flat timing, shift hold FF                     -6.6 ps                   -6.6 ps
Lane model, largest setup difference           -6.15 ps (FF)             -6.15 ps (FF)
=============================================  ========================  ==========================

Route 8 differs from route 7h only by three inverters of the ``scan_en`` tree in the SLVT flavour
(``runs/top-route-8.rst``), so every other figure repeats. The IR maps (``ir_lmh_top_VDD_route8.png``,
``ir_lmh_top_VDD_LANE_route8.png``, ``ir_lmh_top_VSS_route8.png``, ``ir_lmh_lane_VDD_route8.png``,
``ir_lmh_lane_VSS_route8.png``; named without the suffix until release 1.1)
were drawn by the run's ``make ir-maps`` and name it in their captions; the worst lane cell of
``VDD_LANE`` reads 11.0 mV (1.58%) with both levels' drops added, against 2.4%.

Open items
----------

* Flat timing of the top with its eight lanes: setup at SS -23.1 ps (``hs_tdata[11]``), hold at FF
  -5.6 ps (``res_tdata[40]``) and -6.6 ps in shift mode. The lanes' registers are clocked 31.0 ps (SS)
  and 36.3 ps (FF) after the top's, and flat timing counts the port budgets from the mean of both.
  Four attempts missed (``runs/top-route-8.rst``); the lanes at the row's ends cannot be clocked
  earlier.
* The lane's timing model: setup on 17 inputs (``mg_in_valid`` and 16 bits of ``mg_in_data``) reads
  up to 6.15 ps optimistic at 160 ps of data slew and up to 3.9 ps at 40 ps, at every corner; ``make
  lane-model-check`` and so ``make handoff`` fail, after every view is built.
* The top's routed cell count, 32,978, is 978 over the specification's plan of 32,000.
* Mutants lane 102 and top 109 survive the testbenches; they change an output only after inputs that
  the interface rules out.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.
