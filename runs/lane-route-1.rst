Lane: clock tree, routing and the first sign-off runs
=====================================================

The placed lane was taken through the clock tree, global and detailed routing, filler cells, extraction
and the GDS merge, and then through three whole runs of the sign-off command. Setup and hold were
repaired at SS and FF after the tree and again on the global routes. Each run of the back end takes
about 80 s on 8 threads, with at most 1.1 GB in any stage, so every fix below went into a whole new run
from the floorplan. A sign-off run took 9 min 40 s to 10 min 20 s at ``-j 8``, with 4.6 GB in its main
process.

SRAM clocks
-----------

The SRAM inputs need 50 ps of hold at every corner, so each SRAM should be clocked no later than the
registers that drive it. The SRAM clock pins are taken off the clock net before the tree is built and
connected again after it. Three ways of connecting them were tried.

The first hung each SRAM on the net above the leaf that held most of its driving registers. Those are
the chain registers at the west edge, so all four hidden-state SRAMs landed on one net, 150 um from
the two eastern columns. The clock latency at FF after the tree, and the hold repair that followed::

   104.79         network latency u_lse.head_max[1][1]$_DFFE_PP_/CLK
           438.93 network latency u_hs_sram3.u_macro/clk
  [INFO RSZ-0046] Found 992 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5928 hold buffers.

The second hung each SRAM on the nearest net one level above the leaves. Hold closed with 951
buffers, but the 25 fF pins slowed every leaf below those nets. Sign-off failed the port skew::

  fail port_skew/func/SS/core_clk: 0.046075 ns (at most 0.04165), u_ctrl.sts_nonfinite$_SDFFE_PP0P_/CLK
       at 0.2519, mean 0.2058; 20 of 477 port registers over

The third, now in ``flow/lane/cts_post.tcl``, gives each SRAM a clock buffer of its own at its pin, fed
from the nearest net two levels above the leaves. The trunk sees one buffer input, and the SRAM is
clocked about one buffer earlier than the registers.

==================================  ==========  ==========  ==========
Figure                              1st         2nd         3rd
==================================  ==========  ==========  ==========
Hold buffers after the tree         5,928       951         603
Hold buffers at global route        n/a         165         247
SRAM clock lead at FF (ps)          -334        -10 to +11  +16 to +23
Port skew at SS, sign-off (ps)      not run     46.1        6.8
==================================  ==========  ==========  ==========

Our clock check (``make lane-final-check``) on the routed lane of the third way, with the flow's
extraction::

  corner SS: 5647 registers, insertion 205.2 / 212.5 / 221.9 ps (least / mean / most), skew 16.7 ps
  corner FF: 5647 registers, insertion 110.4 / 116.7 / 124.4 ps (least / mean / most), skew 14.0 ps
  sram u_list_sram.u_macro: clock 95.5 ps, 209 driving registers, earliest 111.7 ps, lead 16.2 ps

The check failed, as it should, on the placed lane, which has no tree (``make test-clock-check``).

Routing
-------

Global routing ended with no overflow. The usage on M6, the layer that crosses the SRAM columns, was
33%, and the tightest area was at 101% of what detailed routing can fill, with 0.0% of the die above
100%. Detailed routing ended with no violation after six iterations. ``make lane-columns`` counts the
routed M6 wires over each column. The busiest column is head 2's, with 453 nets crossing and 158
more ending over it, out of 1,312 tracks, of which the grid's M6 straps take about one in eight. That
agrees with the design review's finding R13, about 400 nets against 1,100 free tracks, so the chains
fit on M6 with room to spare.

Power grid
----------

The sign-off command could not measure power or IR drop (below), so the grid was judged by the
router's own analysis (``make lane-ir-estimate``). The lane was fed at its M7 pins, with every net at a
20% toggle rate and the specified 4 mW and 1 mW added to each SRAM's Liberty power, 56 mW in all.
These figures are estimates.

The candidate SRAM is 6 um wide and drew its whole current through one M5 strap. Rows that began a
whole strap pitch from the nearest strap left a clock buffer at their end with the worst ground drop.
The M5 straps went from 5.4 to 2.7 um, the hidden-state SRAMs got straps of their own every 1.08 um,
the candidate SRAM every 0.54 um with its own M6 straps, and the core straps now stop 0.5 um from a
macro instead of 2.16 um.

==================================  ==============  ==============
Figure (estimate)                   Grid of run 2   Grid of run 3
==================================  ==============  ==============
Worst drop on VDD                   26.0 mV, 3.7%   3.1 mV, 0.45%
Worst drop on VSS                   not read        3.0 mV, 0.42%
Drop at the 99th percentile pin     2.1 mV          1.05 mV
==================================  ==============  ==============

The limit is 0.6%. Between runs 2 and 3 the setup slack at SS fell by 10.5 ps, and the deck's stock
markers (rules that stock blocks break as well, not judged) rose from 17,134 to 25,741.

Sign-off
--------

==================  ==============  ==============  ==============
Check               Run 1           Run 2           Run 3
==================  ==============  ==============  ==============
Setup at SS         +26.1 ps        +29.3 ps        +18.8 ps
Hold (worst, FF)    +6.3 ps         +5.5 ps         +4.7 ps
Port skew (SS)      46.1 ps, fail   8.2 ps          6.8 ps
structure           fail            pass            pass
Verdict             FAIL            FAIL            FAIL
==================  ==============  ==============  ==============

Run 1 also failed ``structure`` on six inputs that the logic never reads (four bits of
``ctl_hidden``, ``wt_scale_valid`` and ``scan_mode``), which the configuration now lists with their
reasons. Run 3 passed lock, design, bench, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals, and recorded its figures in ``signoff.csv``.

What failed or was not checked
------------------------------

Every run of the bench fails on the routed netlist, from every start, while the synthesized netlist
passes::

  BENCH FAIL cycle 19: lane outputs are not 0 in reset
  BENCH FAIL cycle 26: chain word 0 changed: head 0 addr 1, expected head 0 addr 0

The bench requires ``scan_out`` to be low in reset, but the stitched chains drive it from the last
flop's QN, which is high then. The bench also drives its inputs with nonblocking assignments on the
rising edge, and the registers behind the buffered clock of the routed netlist take the new value in
the same time step. This fails ``gatesim`` on the final netlist and leaves ``power`` and ``ir``
without a workload, so neither was measured. Coverage stays at 89.7% of the lines and 80.3% of the
branches, mostly exp table entries that no lane run reaches. All of these stand in
``signoff/pending``.

The worst hold at FF, 4.7 ps, starts at the port ``scan_in[3]``. The worst between two of the lane's
own registers is 9.0 ps, which keeps the 4 to 6 ps by which flat timing of a top has read hold inside a
block worse than the block alone. Port paths are replaced by the top's own in its flat run. No ECO
stage was needed, since every timing check passed on the routed database.
