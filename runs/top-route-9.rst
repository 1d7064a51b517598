Top route 9: the top on the new lane views, and port budgets of each corner alone
==================================================================================

Route 9 is the top's flow of route 8 (``runs/top-route-8.rst``) on the views of lane route 5
(``runs/lane-route-5.rst``). The lane's LEF did not change, but its Liberty did, and the top's flow reads
the Liberty from synthesis on, so the top was built again from its floorplan. Route 9a is that build
with the ECO of route 8 (commit ``37475dc``); route 9b is the same layout up to detailed routing with the
ECO of commit ``1ab4a3f``, which adds the corner budgets below. Both ran on the working tree at their
commits, with the layout stages at 6 threads. The release run of ``6fa63bf`` (``release-run-6fa63bf.rst``)
built route 9b again from a clean checkout, and release 1.1 (``release-1.1.rst``) built route 9c below.

.. image:: lmh_top_route9.png

The picture is route 9b's final layout, drawn by ``make top-image-routed`` (``flow/image.tcl``) from the
final DEF of the working tree at ``1ab4a3f``, which equals the release run's byte for byte.

Route 9a
--------

The flow's own figures after the ECO: setup +24.2 ps at SS, hold +13.1 ps at FF (+14.5 ps with the lanes
off), 32,426 cells (``make top-check``, 11.3% SLVT), channels and clamps as before. Flat timing
(``make flat-timing``) read the functional setup at SS at -12.1 ps (``hs_tdata[7]`` into the loader),
hold at SS at -15.0 ps on ``hs_tready`` (func and shift), and, with the lanes off, hold at FF at -2.3 ps
on ``w_data[36]`` (two endpoints); everything else passed.

The last of these is not a matter of the lanes, whose clock is stopped in that mode. A run of the
sign-off command's slack check alone on route 9a (``signoff run --only slack``, its own output folder,
1 h at 6 jobs beside other work) confirmed it as a sign-off miss: SIGNOFF FAIL on hold at FF, -6.76 ps
on ``w_data[34]`` into ``u_weight_spine.pin_data[34]`` (17 endpoints, -56.9 ps in all) in all three
modes, and -1.19 ps at TT; setup passed at +34.8 ps at SS. The flow's ECO had read that path at +13.1 ps.

The cause: the register that the budgets count from
---------------------------------------------------

The SDCs place each clock's port budgets at the register nearest the clock's mean arrival (``-reference
_pin``, from the sign-off command's SDC helper). Three things made the flow's choice of register differ
from sign-off's, and its budgets with it:

* The ECO stage reads its SDCs before any parasitics of the routed wires reach the timer. Extraction
  alone does not reach it either: on route 9a's database, ``u_weight_spine.lane_data[151]/CLK`` read
  268 to 316 ps at SS with the session as the ECO had it, and after ``extract_parasitics`` still the
  same, against 568 to 653 ps once the extracted parasitics were read back. The register chosen as
  nearest the mean was chosen on the wrong latencies.
* A session with both corners takes the register nearest both means at once; sign-off, which loads one
  corner at a time, takes the one nearest each corner's own mean. The flow counted from
  ``u_weight_spine.lane_data[151]``; sign-off from ``u_regs.rows[5]`` at SS and
  ``u_result_unit.u_ln.s5_valid`` at FF.
* The timer credits back the common part of the reference register's clock path and the port
  register's. ``lane_data[151]`` sits in the weight spine, on the branch of the ``w_data`` registers, so
  the flow's hold on those inputs carried credit that sign-off's reference, in the result unit, did not
  give.

The fix
-------

``flow/top/corner_budgets.tcl``, sourced by the ECO and the final report, gives each sign-off mode (func,
shift, lanes off) one more mode for each corner (``func_at_slow`` and so on, six in all). Each is the
mode's SDC with every port delay of the core and fabric clocks counted from the ideal clock edge plus
that corner's mean latency of the clock's registers: the mean late latency where the budget starts a
path (an input's setup, an output's hold), the mean early latency where it ends one (an input's hold,
an output's setup). No register is named, so no common path is credited, and the figure does not hang
on which of the many registers near the mean is taken. The ECO first extracts the routed wires, writes
and reads back their parasitics for every scene, and only then computes the latencies (route 9b: core
clock early 545.8 and late 626.9 ps at SS, 305.3 and 349.7 ps at FF, over 5,433 registers). The repair
then meets the SDC's own budgets and these.

On route 9b the ECO read, after repair, setup +16.5 ps at SS (+17.3 in ``func_at_slow``) and hold +13.2
ps at FF (+13.2 in ``func_at_fast``, +13.3 in ``lanes_off_at_fast``). The price is hold cells: the top has
8,004 of them against route 9a's 6,031, so its cells rose from 32,426 to 34,399 (``make top-check``; 11.0%
SLVT), 2,399 over the plan of 32,000, for 160 um2 more area (155,636 um2 with the lanes).

The sign-off command's slack check alone on route 9b (its own output folder, on the working tree at
``1ab4a3f``) passed: setup +30.2 ps at SS, hold +4.46 ps on ``u_lane5/hs_in_data[105]``.

=============================================  ===================  ===================
Figure                                         Route 9a             Route 9b
=============================================  ===================  ===================
Flow: setup at SS / hold at FF                 +24.2 / +13.1 ps     +16.5 / +13.2 ps
Flow: corner budgets, setup SS / hold FF       (not timed)          +17.3 / +13.2 ps
Sign-off slack check: setup SS / hold          +34.8 / -6.76 ps     +30.2 / +4.46 ps
Cells (``make top-check``)                     32,426               34,399
Hold cells                                     6,031                8,004
Flat: func setup at SS                         -12.1 ps             -20.9 ps
Flat: func hold at SS                          -15.0 ps             +28.2 ps
Flat: lanes off, hold at FF                    -2.3 ps              +13.7 ps
Flat: every other mode and corner              met                  met
=============================================  ===================  ===================

Flat timing: a fifth attempt
----------------------------

Flat timing counts the port budgets from the mean clock arrival of every register, the lanes' 45,216
too, and on route 9 the lanes' mean sits 56.1 ps (SS) and 44.2 ps (FF) after the top's; at the top the
lanes are views, so the flow and sign-off count from the top's registers alone. Attempts 1 to 4
(``top-route-8.rst``) tried to move the clocks. The fifth moved the budgets instead: two more modes in
the ECO, the functional SDC at SS and at FF with the core clock's port budgets moved by the gap that flat
timing read against the flow on route 9a (inputs' setup 38 ps later at SS; outputs' hold 72 ps later at
SS and 44 at FF), and a third with the lanes off (inputs' hold 18 ps earlier at FF). It was built on a
separate work tree from route 9a up to detailed routing, and stands as commit ``1b8553c`` on branch
``exp-engine-budget``. The repair met most of it: flat timing then read the functional setup at SS at
-6.0 ps (one endpoint, ``hs_tvalid`` into ``u_hs_loader.open``, whose registers lie 330 um from the
west pins, behind four repeaters) and, with the lanes off, setup at SS at -11.9 ps on ``hs_tready``,
whose path had taken the hold cells that the functional hold at SS asked for (three HB1 cells, 125 ps
at SS). Each shift of the budgets moves flat
timing's reference register as well, and the hidden-state handshake is squeezed from both sides: held
late by the lanes in the functional mode and early without them. The trial was not kept; with the corner
budgets of route 9b, which sign-off needs, flat timing misses on the functional setup at SS alone, by
20.9 ps, on the weight and hidden-state inputs.

The dont-use list in the ECO
----------------------------

The ECO runs in the flow's final report stage, which sets no dont-use list, so the routed repair may
take every cell of the kit. On route 9b it placed 2,523 HB delay cells (966 HB1, 439 HB2, 780 HB3 and
338 HB4, none of them there at global route), which the list bars from synthesis and the earlier stages,
and it gave two scan flops (``SDFHx1``) the LVT flavour, which the list bars too. Sign-off judges these
cells like any other, and passes them. Three trials on route 9b's database up to detailed routing, each
with the ECO of ``1ab4a3f`` and the list set before the repair, measured what the list would cost. They
ran beside the release run's sign-off run, at 6 threads, on branch ``exp-eco-dont-use`` (``8cfebdd`` is
the last). With the HB cells free but the scan flops barred, setup with the lanes off read -5.9
ps at SS; the other two are in the table:

=============================================  ===================  ===================  ===================
Figure (the ECO's repair, before its routing)  Route 9b             List set             List set, HB and
                                                                                         SDFH cells free
=============================================  ===================  ===================  ===================
Setup at SS, func                              +16.5 ps             +14.3 ps             +16.5 ps
Setup at SS, lanes off, corner budgets         +16.3 ps             -4.1 ps              +16.4 ps
Hold at FF, func, corner budgets               +13.0 ps             +13.0 ps             +13.0 ps
Cells (``make top-check``)                     34,399               36,602               34,407
HB delay cells                                 2,523                0                    2,537
Area with the lanes                            155,636 um2          155,888 um2          155,637 um2
=============================================  ===================  ===================  ===================

Without the delay cells, hold repair needs 2,203 more cells and the ECO misses setup. Leaving the HB
cells and the scan flops free gives nearly route 9b's layout, but not exactly (the final DEF
differs), so it was not taken into the release. The HB cells stay in the layout, and the list is not
set in the ECO. A layout built after this release should set it with those two groups free, so that
the cells that the repair takes are the ones written down. The third variant's layout was not run
through sign-off.

Route 9c: the clock edits
-------------------------

Top sign-off 5, in the release run of ``6fa63bf`` (``release-run-6fa63bf.rst``), failed its clocks check on
five items, which no run had judged on route 9 before (the slack runs judge slack alone)::

  fail port_skew/func/SS/core_clk: 0.042707 ns (at most 0.04165), u_hs_loader.beat[16]$_DFF_P_/CLK at 0.5573, mean 0.6; 13 of 856 port registers over
  fail slew/func/TT: 62.811 ps (at most 60), u_power_seq.lane_clock_enable$_SDFF_PP0_/CLK; 1 of 5658 pins over

(the port skew also with the lanes off, and the slew in all three modes). The loader's own clock branch
(``flow/top/loader_clock.tcl``) is chosen at the tree's stage on estimated wires, where it read +21.7 ps
at SS and -3.9 ps at FF against the mean of the top's registers. With extracted wires sign-off read the
branch's 591 registers at 32.7 ps (SS) and 28.7 ps (FF) before the mean, and the earliest at 42.7 ps, 1.05
ps over the 5% of the period; the tree's long wires gain more delay from extraction than the branch's
large repeaters. The register ``u_power_seq.lane_clock_enable`` hangs on a net of the tree's sixth level
(``clknet_6_2_0_core_clk``, a BUFx10 that also drives a BUFx24), 100 ps before the other registers,
and its long wire gave the only clock pin over 40 ps at TT.

Both are mended in the ECO, on the extracted and read-back parasitics, before the timing repair
(``flow/top/eco_clocks.tcl``, commit ``abada84``). A register clock pin over 60 ps of slew at SS gets a
leaf buffer beside it (64.8 ps before, 14.8 ps after). A buffer at the input of the loader's trunk
delays the branch; each size from BUFx16f to BUFx2 is timed, and the one with the least delay that
brings every register of the branch within 80% of the limit at SS and FF is kept. Every size fitted;
the flow chose BUFx6f, which moved the branch from -35.2 to -24.7 ps at SS and -33.9 to -28.7 ps at FF
to -17.9 to -7.4 ps and -25.7 to -20.5 ps (late arrivals, with the derates). The edits are placed,
routed and extracted by the layout tool's incremental route before the parasitics are read back for the
corner budgets. Route 9c is route 9b's layout up to detailed routing with this ECO:

=============================================  ===================  ===================
Figure                                         Route 9b             Route 9c
=============================================  ===================  ===================
Flow: setup at SS / hold at FF                 +16.5 / +13.2 ps     +16.4 / +13.1 ps
Flow: corner budgets, setup SS / hold          +17.3 / +13.2 ps     +18.7 / +12.0 ps
Cells (``make top-check``)                     34,399               34,419
=============================================  ===================  ===================

The figures are the flow's final report; the hold of the corner budgets is the worst of SS and FF.
