Top: route 5, sign-off run 3 and the hold ECO at FF
===================================================

Route 3 had two electrical faults left after its slack run: 32 lane scan outputs reached their ports
straight from the kept clamp gates, with no port buffer, and its ECO round had left four slews 13 ps
over the 320 ps limit at SS. Route 5 is route 3 with two changes (``20a5db4``):

* Each output port that a clamp drives gets a buffer of its own before the clamps are marked to be
  kept (``flow/top/optimize.tcl``). The flow's port buffering leaves out a port whose driver is kept.
* The ECO round keeps every slew 20 ps under the limit in all three modes (``flow/top/eco.tcl``),
  because sign-off's extraction read those four pins over the limit where the flow's read them under.

Its ECO ended at +14.5 ps of setup and +12.1 ps of hold by the flow's own extraction, with no pin at
the tighter slew limit. The picture shows route 5's west end (``make top-image-routed``): the loader's
rows beside the hidden-state pins, lane 0 and lane 1, and the band of the top's own rows.

.. image:: lmh_top_west_route5.png

Sign-off run 3
--------------

Run 3 is the first whole sign-off run of the layout that the committed flow builds. It was made on
route 5 (commit ``20a5db4``, the lanes' frozen RTL and the lane's own run 7) with 12 jobs and
``--record``, and took 3 h 5 min (11,089 s to its last check). Its lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 121 s
  PASS  structure    7 of 7 items passed, 125 s
  PASS  design       14 of 14 items passed, 131 s
  PASS  bench        16 of 16 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 165 s
  PASS  coverage     3 of 3 items passed, 185 s
  PASS  rtl          6 of 6 items passed, 196 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      24 of 24 items passed, 285 s
  PASS  mutants      2 of 2 items passed, 630 s
  PASS  crossings    12 of 12 items passed, 1540 s
  PASS  lvs          7 of 7 items passed, 2085 s
  PASS  grid         9 of 9 items passed, 3907 s
  PASS  placement    4 of 4 items passed, 4589 s
  PASS  macros       7 of 7 items passed, 5166 s
  PASS  drc          3 of 3 items passed, 5490 s
  PASS  power        4 of 4 items passed, 5916 s
  PASS  parasitics   3 of 3 items passed, 6239 s
  FAIL  electrical   19 of 20 items passed, 6239 s
  OPEN  slack        48 of 51 items passed, 6242 s
  PASS  corners      14 of 14 items passed, 6242 s
  PASS  clocks       24 of 24 items passed, 9883 s
  PASS  constrained  26 of 26 items passed, 9883 s
  PASS  exceptions   3 of 3 items passed, 9884 s
  PASS  sdc          33 of 33 items passed, 9886 s
  OPEN  ir           1 of 3 items passed, 10672 s
  PASS  routing      6 of 6 items passed, 11089 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lmh_top (not signed off): 26 passed; failed: electrical; open: ir, slack

Every check passed except three, and the record check wrote the run's 17 figures to
``runs/signoff.csv`` (427.2 mW in all, with each lane at its own 51.46 mW). The electrical check
failed only on its pending row, which still named route 3's faults: all 19 of its own items passed,
the 32 port buffers included. That row is now gone. Setup was met in every mode with +26.4 ps at
SS (``res_tready`` into the result unit).
Hold missed at FF by 4.5 ps on the hidden-state inputs (``hs_tdata`` to ``u_hs_loader.beat``, 114
endpoints, -233 ps in all) in all three modes, which time the same ports.

The top's static drop was reached for the first time. ``VDD`` dropped 1.00% (7.0 mV near a clock
buffer in the band above lane 6), within the top's 1.8%, but the switched rail ``VDD_LANE`` dropped
4.91% (34.4 mV, at lane 1) and ``VSS`` 4.34% (30.4 mV, at lane 7). The sign-off command reads each
lane as one load of the 51.46 mW of its own run. Its voltage report has one point a lane, but its
current report shows where the load is drawn: at the middle of each of the lane's 18 M7 pin shapes
(y = 49.97 um), all joined at that point. We rebuilt the voltage along every pin shape from the
segment currents (``make ir-maps``), which splits the top's drop as follows:

==========  ===================  ======================  ===============
Rail        At the pins' middle  Where M8 lands on pins  Along the pins
==========  ===================  ======================  ===============
VDD_LANE    32.6 to 34.4 mV      22.6 to 31.6 mV         2.8 to 10.5 mV
VSS         29.5 to 30.4 mV      25.1 to 29.6 mV         0.7 to 4.4 mV
==========  ===================  ======================  ===============

Most of the drop therefore lies in the top's straps and vias between the bumps and the pins, and
even the best landing (22.6 mV, 3.2%) is over the top's 1.8%. The share along the pins comes from
drawing a whole lane's current at their middle, which the lane's cells do not do. The lane's own
run, which holds its pins at the supply, read 0.42%. With the lane's own drop added cell by cell,
the worst lane cell reads 35.4 mV (5.05%) on ``VDD_LANE`` and 30.9 mV (4.42%) on ``VSS``, against
2.4% for both levels. On ``VSS`` the top's own cells also reach 24.6 mV (3.51%) in the always-on
column east of lane 7, against 1.8%.

.. image:: ir_lmh_top_VDD_route5.png

.. image:: ir_lmh_top_VDD_LANE_route5.png

.. image:: ir_lmh_top_VSS_route5.png

The crossings check passed all 12 items with power-good's scan-mode leg listed, the rule deck ran on
498 of the die's 2,490 windows and found nothing beyond the rules that stock blocks break too, and
the LVS check traced the GDS's metal to the cells' pins. The kit has no LVS deck, and the check does
not look inside the lanes. The top's mutant run left one survivor, lane 2's own-list fill in the
merge unit (number 109).

Cause of the hold miss
----------------------

The worst path, from ``timing/func/FF/hold.rpt`` of run 3 (times in ns)::

  Startpoint: hs_tdata[41] (input port clocked by core_clk)
  Endpoint: u_hs_loader.beat[41]$_DFF_P_
     0.3247 ^ u_result_unit.candidate_row[271]$_DFFE_PP_/CLK   (reference register)
     0.3247 v input external delay
     0.4108 v u_hs_loader.beat[41]$_DFF_P_/D                   (six hold buffers on the way)
     0.3991 ^ u_hs_loader.beat[41]$_DFF_P_/CLK
     0.4153   data required time (uncertainty 0.0080, library hold 0.0083)
    -0.0045   slack (VIOLATED)

The flow had read these paths at +12.1 ps. Two things differ from sign-off. Sign-off times each
corner in a session of its own, and the SDC's port budgets then count from the register nearest the
mean clock arrival at that corner (``u_result_unit.candidate_row[271]`` at FF). The flow's sessions
hold SS and FF together and take one such register for both (``u_step_seq.run_cycles[16]``). And the
flow's extraction clocks the loader's registers earlier against that register than sign-off's does.
In one FF-only session, with the same SDC read after the parasitics, ``hs_tdata[41]`` read:

==========================================  ===============
Parasitics                                  Hold at FF (ps)
==========================================  ===============
sign-off's (``parasitics/FF.spef``)         -4.4
the flow's final extraction                 +20.0
the flow's extraction, exact                +20.0
sign-off run 3 itself                       -4.5
==========================================  ===============

Bit 41 keeps +68.4 ps of setup at SS by sign-off's parasitics, so delaying these inputs looked safe.

We tried a second ECO after the final stage (branch ``top-hold-eco-ff``, ``87464a1``). It loads
the FF corner alone, as sign-off does, reads its extraction back before the SDC, gives the loader's
clock pins 20 ps of hold uncertainty on top of the SDC's 8 ps for the gap above, and repairs hold with
a 10 ps margin. It put 612 hold buffers on 396 endpoints (hold +10.1 ps by its own reading). The
rebuild of route 5 from the committed flow on the way gave the same figures as route 5's own build
at every ECO round. In sign-off's timing sessions the hold at FF was then met (+3.4 ps), but setup at
SS missed by 7.0 ps on other bits of the same port (``hs_tdata[205]``), which had far less room than
bit 41. Flat timing missed setup at SS by 32.2 ps in ``func`` and 33.5 ps in ``lanes_off`` on the
same inputs, where route 5 had met it by 4.7 ps, because the flat mean clock arrival that their
budget counts from takes in the lanes' registers.

With the loader clocked where it is, the hidden-state inputs have a window of a few ps at most that
satisfies both corners and both views, so the ECO was taken out of the flow again (``9c0ab57``) and
the hold miss stands in the pending list. The next step is to bring the loader's clock arrival and
the spread of its input wires closer to the mean, rather than to add delay.

Own checks on route 5
---------------------

=================================  =================================================================
Check                              Route 5
=================================  =================================================================
top-check                          PASS: channels 9.966 to 10.014 um, SLVT 9.0% (2,780 of 31,061
                                   cells), 96 of 96 lane outputs through one clamp gate in the top's
                                   rows; 352 buffers or inverters before the clamps on 85 lane pins
upf-check                          PASS, and the broken copy fails
scan-sim                           PASS on every chain of both levels, with ``pwr_lane_req`` sampled
                                   6,336 times in scan mode; the broken chain, request and clamp
                                   copies fail
power-cycle-sim                    PASS: 1,780 core cycles, lanes off once, no top output unknown;
                                   the copy with one clamp held open fails
flat-timing                        PASS in every mode and corner: func SS +4.7 ps setup, func FF
                                   +9.1 ps hold, lanes_off SS +15.7 ps, shift SS +609.4 ps
=================================  =================================================================

Flat timing of route 3 had missed setup by 16.0 ps at SS on the hidden-state inputs; on route 5 it
is met by +4.7 ps.

Route 6, a trial: clamps beside their lane pins
-----------------------------------------------

On route 5, 352 buffers and inverters of the top's always-on rows still stand between 85 lane pins
and their clamp gates, and take inputs from a lane whose rail is off. Route 6 (branch
``top-clamps-beside-pins``, ``784ab85``) fixes each clamp gate in the free sites of the top's rows
next to the lane pin that drives it, before global placement, and keeps those nets untouched. The
status and scan clamps sit in the first row above each lane, and lane 7's 48 merge clamps in the
strip of rows east of it, 5 um from their pins. Setup held (-0.3 ps at global route), but the clock
tree came out differently and global route stopped on hold at FF on the hidden-state inputs
(-25.7 ps): the loader's registers were clocked 111 ps after the input budgets' reference register.
The trial is kept on its branch for the next route.

What was not checked
--------------------

Route 6 and the hold ECO at FF are trials on their branches. After the new near-tie case in the
lane testbench (``c5948aa``), a bench, coverage and mutant run of the lane caught 29 of 30 drawn
mutants and 18 of the 21 control mutants, one of which the command marked equivalent; the survivors
are the fused multiply-add's zero test of its first operand (14), the accumulator's head select (95)
and the log-sum-exp issue enable (102). The top's mutant run caught 30 of 30 and 19 of 20, with lane
2's own-list fill (109) surviving. Reading the RTL, we find
that 102 only lets the issue counter run on while no row is pending, and the next row resets it, so
we expect no test to tell it apart; that is an argument, not a proof. A whole ``make signoff`` from a
clean checkout has not been run. The IR figures rest on the lane's power from its own run and the
kit's typical-only SRAM Liberty, and are estimates.
