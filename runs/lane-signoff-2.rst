Lane: sign-off runs 4 and 5
===========================

Run 3 had left coverage, the routed-netlist simulation, power and IR open, all from the lane
testbench. The testbench now drives its inputs on the falling edge and leaves the scan outputs alone in
functional runs, and new lane cases reach every exp-table entry. Run 4 passed every check, and failed
only on the pending rows that no longer covered a miss and on a figure missing from
``runs/signoff.csv``. The rows were removed and run 5 was made with ``--record``.

Run 5 gives SIGNOFF PASS for ``lmh_lane`` (28 checks passed; frozen, antenna, rebuilt, levels and
faults not applicable; record not compared because the run wrote the figures). Its verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        6 of 6 items passed, 17 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  coverage     3 of 3 items passed, 45 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  crossings    2 of 2 items passed, 80 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  lvs          7 of 7 items passed, 125 s
  PASS  parasitics   3 of 3 items passed, 216 s
  PASS  electrical   13 of 13 items passed, 216 s
  PASS  slack        36 of 36 items passed, 217 s
  PASS  corners      11 of 11 items passed, 217 s
  PASS  macros       11 of 11 items passed, 254 s
  PASS  rtl          7 of 7 items passed, 355 s
  PASS  routing      6 of 6 items passed, 370 s
  PASS  power        3 of 3 items passed, 457 s
  PASS  gatesim      6 of 6 items passed, 507 s
  PASS  ir           2 of 2 items passed, 592 s
  PASS  drc          3 of 3 items passed, 616 s
  PASS  mutants      2 of 2 items passed, 681 s
  PASS  exceptions   3 of 3 items passed, 682 s
  PASS  constrained  19 of 19 items passed, 682 s
  PASS  clocks       10 of 10 items passed, 683 s
  PASS  sdc          20 of 20 items passed, 683 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared

=========================  ==============  ==============
Figure                     Run 3           Run 5
=========================  ==============  ==============
Setup, func SS             +18.8 ps        +18.8 ps
Hold, func FF              +4.7 ps         +4.7 ps
Setup, shift SS            +6.73 ns        +6.73 ns
Power (workload)           not measured    51.5 mW (33.9 mW macros)
Static IR drop             not measured    0.38% (2.6 mV), limit 0.6%
Clock latency, skew        n/a             211 ps, 16.2 ps
Coverage, lines/branches   89.7% / 80.3%   99.1% / 99.5%
Mutants, all/control       n/a             28 of 30, 18 of 20
=========================  ==============  ==============

The power includes the kit's own SRAM clock power on top of the specified 4 mW and 1 mW per macro,
so the IR figure is conservative by that amount. Timing of paths through the SRAMs rests on their
typical-only Liberty with a 10% derate, and is an estimate.
