Lane: sign-off runs 6 and 7, and RTL freeze
===========================================

The machine was replaced between sessions, so the lane was rebuilt from the committed files. The
flow then changed in one place: every scan chain now ends on the flop nearest its scan output pin
(``flow/scan/stitch.tcl``), which the top needed for its ``lanes_off`` port budgets. The lane was
routed again with it (lane route 4, on commit ``903d65e``) and run 6 gave SIGNOFF PASS.

The top's gate-level runs then failed on lane assertions (top sign-off 1, below), so the lanes'
assertions now wait for four cycles of reset before they check anything. That changed four RTL files
and no synthesized cell: the lane's netlist from synthesis is byte for byte the one of route 4, so
its layout, GDS and views are those of route 4. Run 7 is the same layout on the frozen RTL of commit
``677258f``, and it gives SIGNOFF PASS with the same figures as run 6::

  SIGNOFF PASS lmh_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ==============  ==============
Figure                     Run 5           Runs 6 and 7
=========================  ==============  ==============
Setup, func SS             +18.8 ps        +20.7 ps
Hold, func FF              +4.7 ps         +4.9 ps
Setup, shift SS            +6.73 ns        +6.73 ns
Power (workload)           51.5 mW         51.5 mW (33.9 mW macros)
Static IR drop             0.38%           0.42% (2.9 mV), limit 0.6%
Clock latency, skew        211 ps, 16.2    210 ps, 16.5 ps
Cells placed, routed       33,461          33,523
Coverage, lines/branches   99.1% / 99.5%   99.2% / 99.5%
Mutants, all/control       28/30, 18/20    28/30, 18/20
=========================  ==============  ==============

.. image:: ir_lmh_lane_VDD.png

The lane's static drop on ``VDD`` in run 7, drawn by ``make ir-maps`` from the run's own report
(worst 2.77 mV at a clock buffer; the run itself gives 2.95 mV, 0.42%, over the whole grid).

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``677258f``. At synthesis the frozen lane has 28,802 cells with 3,973 um2
of cell area and 5,686 um2 of macros (four 256x128 SRAMs and one 32x46). At 53% utilization the core
is 18,225 um2, which the 2:1 outline gives as 190.67 x 95.58 um, and with the 1.08 um margin the die is
192.83 x 97.74 um (18,848 um2). After routing the cells take 4,844 um2 and the core is 58.4% full.

What was not checked
--------------------

The lane's coverage misses seven lines, four of them in the fused multiply-add's zero test of its first
operand, which we argued no input reaches. That argument was wrong: an incoming s word between
2^-63 and 2^-62 reaches it (Surviving mutants of the lane, in ``mutant-proofs.rst``). The two surviving control mutants are the same as in run 5.
Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, and is an estimate.
