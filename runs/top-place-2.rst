Top: band paths, the reset bypass and the result unit's arithmetic
==================================================================

Top placement 9 missed by 325 ps, on single-cycle paths of 600 to 800 um between the middle of the
band and its ends and inside the ln unit. The RTL was then reworked so that nothing crossing the band
has logic at its far end: a register stage next to the ``hs_*`` pins, a per-lane stage above each lane
holding the lane reset, the clamp control and the status, registers on arrival between the sequencer
and the loader or the result unit, and a result output register fed from a three-beat store.

Placement 10 on that RTL reached -102.8 ps. Two causes remained::

  -56.5 ps  core_rst_n (port) -> u_result_unit.store_count[1]   max_delay 833 ps
  -102.8 ps u_result_unit.u_ln.s1_rest[2] -> u_result_unit.u_ln.p2_low[25]

The first is the raw reset pin reaching every reset flop. The reset synchronizer's scan bypass had
been folded by synthesis into the reset logic behind it (an OA222 with other terms), where case
analysis on ``scan_mode`` no longer cuts the pin's path, so the pin's 833 ps bound applied to the whole
reset tree. The bypass select is now built from two kit cells inside the synchronizer wrapper.

The second is the ln unit's interpolation multiply. Split into two 18 x 8 halves it still missed
(placement 11: -87.4 ps), as did the result unit's adder by 36 ps. The synthesis build stops once its
own estimate meets the clock, so the top is now synthesized with 120 ps of extra setup uncertainty,
the multiply is four 18 x 4 partial products, and the top's repair may use SLVT (the top had 0.3% SLVT
against a bar of 32%).

=================  ==========  ==========  ==========
Figure             Place 10    Place 11    Place 12
=================  ==========  ==========  ==========
WNS at SS (ps)     -102.8      -87.4       +12.1
TNS (ps)           -5,891.6    -1,425.3    0
Worst hold (ps)    +20.4       +20.4       +20.4
Cells (own)        n/a         n/a         27,094
SLVT share         0.3%        0.3%        9.8%
=================  ==========  ==========  ==========

Placement 12 meets the placement target (WNS no worse than -42 ps). Its timing rests on the lane's
Liberty written from the routed lane at SS, and the clock is still ideal, so hold and the port budgets,
which count from the mean clock arrival, wait for the top's clock tree. Not run: clock tree, routing,
the top's sign-off.
