Top route 7: the grid over the lanes, clamps beside their pins, the lane and loader clocks
========================================================================================

Top sign-off 3 (route 5) missed three things at the top: the static drop of ``VDD_LANE`` and ``VSS``
(4.91% and 4.34% against 1.8%), hold at FF on the hidden-state inputs (-4.5 ps) and, by our own
check, the isolation of the lane outputs (352 always-on cells between 85 lane pins and their clamps).
Route 7 takes each at its cause. It was built eight times (7a to 7h below); the flow as committed
builds 7h. The pictures are of 7h (``make top-image-routed``): the whole die without its M8 and M9
grid, and its west end with M7 to M9 alone, the lanes' M7 pins under the new mesh.

.. image:: lmh_top_route7.png

.. image:: lmh_top_west_grid_route7.png

Static drop over the lanes
--------------------------

Sign-off loads each lane at the middle of each of its 18 M7 pin shapes and feeds the rail at the bump
points. Rebuilt from top sign-off 3's segment currents (``make ir-maps``), 22.6 to 31.6 mV of
``VDD_LANE``'s 34.4 mV lay in the top's straps, where M8 lands on the lane pins, and 2.8 to 10.5 mV
along the pins. Runs of OpenROAD's solver on the same database with one layer's resistance taken out
(``scripts/ir_split.tcl``) show why: the top's M9 had one 1.6 um ``VDD_LANE`` strap per 100 um and
M8 runs east to west, so the current reached the lanes' middle mostly through the lanes' own M7 pins,
which were the only north-to-south path over the lanes.

=============================  ==========  ===========
Resistance taken out           VDD_LANE    (of 0.7 V)
=============================  ==========  ===========
none (top sign-off 3's)        34.4 mV     4.91%
M9                             21.7 mV     3.10%
M8 and V8                      21.6 mV     3.08%
V7                             32.9 mV     4.69%
M7 (the lane pins)             8.0 mV      1.14%
=============================  ==========  ===========

The M8 straps also stopped 19 um short of the lanes' north edge. The new grid is derived in the
specification (Power grid and bumps): M9 straps of 2 um in an 18 um group of ``VDD_LANE``, ``VSS``,
``VDD_LANE``, ``VSS``, ``VDD``, ``VSS`` across the die, M8 pairs of 2 um at a 6 um pitch over the
lanes' whole height with a ``VDD_LANE`` strap on their mid-height, and each bump a 25 um pad that
feeds every M9 strap of its net beneath it (``scripts/bump_sources.py``). ``make top-ir-split`` runs
the same solver on the floorplan:

========  =================  =========  ====================
Rail      Top sign-off 3     Route 7    lane pins shorted
========  =================  =========  ====================
VDD_LANE  4.91%              1.21%      0.13%
VSS       4.34%              1.06%      0.05%
========  =================  =========  ====================

The layout tool's own solver reads 0.85% for ``VDD_LANE`` on the same grid, because it loads a
lane differently from sign-off, so the estimate runs in OpenROAD as sign-off does. The sign-off
figures of route 7 are below.

Clamps and lane-to-lane nets
----------------------------

Each clamp gate is fixed before placement in the top's rows nearest the lane pin that drives it,
and the net between them is kept from repair (``flow/top/clamps.tcl``). The 1,309 nets from one lane
to the next are kept too, since a top cell on them would be always-on with an unpowered driver. Route
5 had 198 such cells, 194 of them hold buffers on lane 4's outputs to lane 5. ``make top-check`` now
fails on either kind of cell (route 5: 352 and 198) and passes route 7 with none.

With the lane-to-lane nets kept, their hold rests on the lanes' clock arrivals. On 7b, global route
stopped on hold at FF from lane 4 into lane 5 (-24.2 ps), with lane 5 clocked well after lane 4. On
7c and 7d every lane was delayed to the latest one (16 delay buffers); that held, but it put the
lanes' registers 63 ps behind the top's at FF in flat timing and added hold buffers on every path
into the lanes. Since 7h, a late lane's leaf buffer is resized or moved up the lanes' tree first, and
then, from east to west, a lane is delayed only until it is at most 10 ps earlier than the lane that
it drives (``flow/top/lane_clock.tcl``): three delay buffers, and the lanes' registers 36 ps behind
the top's.

Hold on the hidden-state inputs
-------------------------------

The input budgets count from the mean clock arrival of the top's registers, and sign-off times the
reference register early and the loader's registers late, with 5% derates on both clock paths and no
common path between them, which costs about 45 ps at FF. On top of that the tree clocked the loader
late at FF and early at SS, the worst way round for these inputs. On 7d the loader's registers were
clocked at 434.5 ps (late) against the reference's 350.6 ps (early) at FF, and at 517.4 ps (early)
against 606.6 ps (late) at SS: their hold at FF took eight hold buffers, and those buffers took their
setup at SS down to +1.5 ps by the flow's extraction.

The fix gives the loader's registers beside the west pins a clock branch of their own
(``flow/top/loader_clock.tcl``). Four ways were tried:

===================================================  ===============================================
Trial                                                Result
===================================================  ===============================================
7b, 7c: leaves on a tree net near the west edge,      No net clocks the loader ahead of the mean: the
through a trunk beside the registers                  nets near the west are leaves' parents, the ones
                                                      further up are far and late (best +6.6 ps at FF)
7b: the first registers fenced against the pins       The placer's timing-driven pass read -2,089 ps
                                                      (-97 ps without the fence) and put the result
                                                      unit 370 um west; the fence was dropped
7e: a repeated branch from the clock root, every      hs_tready and the beat count, placed 400 um
first register on it                                  east, got a 400 um clock wire (940 ps): setup
                                                      -254 ps
7f: the same, first registers within 40 um only      Met, but the loader's next stages stayed on the
                                                      tree: 10,658 hold buffers, 2,324 of them on
                                                      beat to high_data and chain_data
7g, 7h: every loader register within 40 um           7,524 and 6,574 hold buffers; branch +7.7 ps at
                                                      SS and -8.6 ps at FF against the mean
===================================================  ===============================================

The branch is chosen among taps up the tree and repeater sizes and spacings, since the mix of cell and
wire delay sets how it moves at SS against FF; it must stay within 36 ps of the mean at both corners,
under the 41.65 ps that sign-off allows registers on port paths. On 7h it comes from the clock root
through seven BUFx6f repeaters 120 um apart.

Builds and figures
------------------

Figures by the flow's extraction after its ECO; cells are the top's, taps and fill aside.

=====  ====================================================  ===========  ==========  =======  ======
Build  Change                                                Setup SS     Hold FF     Hold     Cells
                                                             (ps)         (ps)        buffers
=====  ====================================================  ===========  ==========  =======  ======
5      (top sign-off 3)                                      +14.5        +12.1       4,974    31,061
7a     the new grid                                          +15.4        +12.2       n/a      n/a
7b     clamps, lane-to-lane nets kept, fence, branch         stopped at global route (-121.5, -24.2)
7c     fence out, lanes delayed to the latest                stopped at the clock tree (-217.7)
7d     no branch                                             +1.5         +12.8       7,357    33,480
7e     repeated branch, every first register                 stopped at the clock tree (-254.4)
7f     repeated branch, first registers within 40 um         +15.0        +13.1       10,658   36,640
7g     repeated branch, the loader within 40 um              +15.8        +14.1       7,524    33,701
7h     lanes balanced by the median                          +17.7        +14.4       6,574    32,978
=====  ====================================================  ===========  ==========  =======  ======

Sign-off on route 7
-------------------

Three runs of the sign-off command were made, each with its own output folder:
``--only slack,electrical,clocks,ir`` on 7g (commit ``a54c05c``, its IR part not reached when 7h
superseded it), ``--only slack,electrical,clocks`` on 7h (commit ``42035f6``, 2 h 6 min) and
``--only ir`` on 7h (35 min to its last rail). Their timing, from each mode's and corner's report:

==================  ==============  ==============
Worst slack (ps)    7g              7h
==================  ==============  ==============
setup SS            +22.1           +17.1
setup TT            +117.5          +119.3
setup FF            +165.8          +168.0
hold SS             +12.6           +21.3
hold TT             +20.2           +23.8
hold FF             +13.9           +13.7
shift setup SS      +621.1          +617.7
==================  ==============  ==============

Every one of the 51 slack items passed in every mode. On 7g the worst setup path is a hidden-state
input (``hs_tdata[141]`` to ``u_hs_loader.beat[141]``), and the hidden-state inputs no longer appear
among the worst hold paths at any corner; on 7h the worst setup path is the weight port
(``w_data[264]`` to ``u_weight_spine.pin_data[264]``) and the worst hold path lies inside the result
unit. The clocks check passed all 24 items on 7h, the loader's registers among the port registers
within 5% of the period of the mean. A timing session of our own at FF with 7h's sign-off parasitics reads the worst hidden-state
hold at +25.8 ps (``beat[16]``, one of the three beat registers that placement put east of the west
pins) and their worst setup at SS at +34.3 ps. The slack check failed only on the pending row, which
no longer covers any miss, and the row is removed.

The electrical check passed all 19 items on 7g, but 16 of 19 on 7h: at SS, in all three modes, 7
pins are over the 320 ps slew limit by up to 8.2 ps, all on one net (``rebuffer1262`` driving six
rebuffers)::

  rebuffer1303/A                          0.320000    0.328166   -0.008166 (VIOLATED)
  rebuffer7656/A                          0.320000    0.328155   -0.008155 (VIOLATED)

The ECO holds slews 20 ps under the limit by the flow's extraction, which read this net 28 ps faster
than sign-off's. The net is listed in ``signoff/pending``; the next build needs a wider margin or a
repair of that net on sign-off's parasitics.

The static drop on route 7h by the sign-off command, against 1.8% at the top:

========  ==============  =================================  ==============
Rail      Route 7h        Worst place                        Top sign-off 3
========  ==============  =================================  ==============
VDD       0.83% (5.8 mV)  clkbuf_9_8__f_core_clk (1396, 127)  1.00%
VDD_LANE  1.18% (8.3 mV)  u_lane5                            4.91%
VSS       1.03% (7.2 mV)  u_lane7                            4.34%
========  ==============  =================================  ==============

Our estimate on the floorplan (``make top-ir-split``) read 1.21% and 1.06%. The maps are redrawn
from this run: ``make ir-maps`` could not rebuild the voltage along the lanes' pins from the new
grid's segment currents, so each lane cell carries the lane's one value from the top's report, the
larger, plus its own drop; the worst lane cell reads 11.0 mV (1.58%) against the 2.4% of both levels.

.. image:: ir_lmh_top_VDD_LANE_route7h.png

.. image:: ir_lmh_top_VSS_route7h.png

.. image:: ir_lmh_top_VDD_route7h.png

Own checks on 7h: ``make top-check`` passes (0 top cells before a clamp, 0 on a net from lane to lane,
channels 9.966 to 10.014 um, SLVT 9.6%), ``make upf-check``, ``make scan-sim`` and ``make
power-cycle-sim`` pass, each with its broken copy failing. Flat timing fails:

=========  ===================  =================  ==================  =================
Mode       SS setup (ps)        SS hold (ps)       FF setup (ps)       FF hold (ps)
=========  ===================  =================  ==================  =================
func       -23.1                +21.8              +121.4              -5.6
shift      +611.7               +21.8              +730.6              -6.6
lanes_off  +17.9                +25.3              +162.3              +14.4
=========  ===================  =================  ==================  =================

The flat misses are on the hidden-state inputs (setup at SS, ``hs_tdata[11]``) and on the result
stream's outputs (hold at FF, ``res_tdata[40]``). Flat timing counts the port budgets from the mean
clock arrival of all registers, and the lanes' 45,216 registers sit 31 ps (SS) to 36 ps (FF) behind
the top's, where sign-off counts from the top's own registers. The loader is now balanced to the
top's mean, so the flat view sees it that much early. 7g, whose lanes were all delayed to the latest
one, missed flat setup by 71.4 ps. Bringing the lanes' registers to the top's mean is the next step.
Moving their leaves up the tree found no faster net. A trial that put two buffers ahead of the top's
own tree instead, after the lanes' clock gate, stopped at global route on setup (-56.8 ps inside the
result unit's log stage, -52.3 ps from the gate's enable register into the gate, now clocked that
much later); it is not in the flow. A repeated clock path for the lanes like the loader's is left to
try.
