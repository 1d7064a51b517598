Top: clock tree, global and detailed routing
============================================

The placed top was taken through the clock tree, global and detailed routing, filler cells and
extraction. Every run started from the same placement, which now repairs at SS and FF together
(placement 13: +15.6 ps setup with an ideal clock, the same cells as placement 12 otherwise). A whole
back end from the floorplan takes about four minutes on 8 threads, with at most 2.2 GB in any stage,
so each change below is a new run from the floorplan.

Clock tree
----------

``core_clk`` feeds the top's 5,441 registers directly and the eight lanes through the lane clock gate
(``u_lane_clock_gate``). The lane views carry the lanes' own insertion delay as a clock tree path
(204 to 218 ps at SS, 118 to 122 ps at FF), and the tree builder balances each lane's clock pin so
that the lane's registers, not its pin, line up with the top's. The gate therefore sits at the root
of the tree, and the lanes' pins are clocked about 210 ps earlier than the top's registers at SS.
``fabric_clk`` has 225 registers and a tree of two levels.

That placement of the gate broke its own enable. The enable register in the power sequencer is an
ordinary leaf, some 700 ps after the gate at SS, so the gate's setup check had only the rest of the
period::

  Startpoint: u_power_seq.lane_clock_enable$_SDFF_PP0_
  Endpoint: u_lane_clock_gate.u_gate (rising clock gating-check end-point clocked by core_clk)
   745.9 ^ u_power_seq.lane_clock_enable$_SDFF_PP0_/CLK
   862.6 ^ u_lane_clock_gate.u_gate/CLK (next edge)
  -109.2   slack (VIOLATED)

Bounding the skew at 30 ps (run 2) made the tree deeper and the miss worse. From run 3 on,
``flow/top/cts_post.tcl`` moves the enable register up the tree to the net where the worse of its two
setup slacks is best. Its only load is the gate, and its next-state logic (ten gates from the
sequencer state) then still fits. It landed 7 levels from the root, with 5.9 ps on the worse side
before repair.

The stock leaf slew of 37.5 ps gave a tree of 16 levels and 535 to 725 ps. Every port budget counts
from the mean clock arrival, which the 5% derates move apart from the launching or capturing register
by about a tenth of the latency, without any common-path credit. So the latency itself costs the
ports. Leaves aimed at 50 ps (run 4) and then 60 ps (run 6) took the tree to 11 levels. A tree of LVT
buffers (run 7) was shorter still, but the lanes' own trees are RVT, and at SS the lanes' registers
then came 70 to 100 ps after the top's mean. Run 6 is kept. With the same RVT buffers in run 4, the top's
registers came at 700 to 750 ps at SS and the lanes' registers (pin plus insertion delay) at 730 to
752 ps.

The remaining misses after run 6 were ports: ``hs_tvalid`` into the loader's ``open`` register
(-20.2 ps) and ``hs_tready`` out (-18.3 ps). Both registers were placed 300 um east of their pins on
the west edge, near the logic that reads them.

==========  =====================  ============  =========  =========  ========  ========  ============
Tree run    Change                 Latency (ps)  SS WNS     SS TNS     SS hold   FF hold   Hold buffers
==========  =====================  ============  =========  =========  ========  ========  ============
1           stock                  535-725       -109.2     -1,409.6   +26.3     +4.1      3,015
2           skew at most 30 ps     580-805       -199.5     -5,581.6   +30.0     +0.9      3,447
3           enable register moved  535-725       -70.9      -1,180.8   +26.1     +4.5      2,984
4           leaf slew 50 ps        493-684       -44.9      -657.2     +28.3     +10.0     2,917
5           setup repaired twice   493-684       -37.9      -722.2     +28.3     +9.8      3,027
6           leaf slew 60 ps        472-691       -20.2      -161.3     +18.5     +10.0     2,877
7           LVT tree               432-591       -45.9      -48.2      +25.0     +4.7      2,615
==========  =====================  ============  =========  =========  ========  ========  ============

Latency is the tree builder's own figure for ``core_clk`` with the lanes' insertion delay. Setup at FF
was +76 ps or better in every run. Runs 3 to 6 include paths from ``pwr_lane_good`` (see below).

Routing
-------

Global routing on run 6 ended with no overflow after five extra passes (27,096 tracks over on the
first routes). Use was 7% over M2 to M7, and the tightest spot was at 96% of what detailed routing
can fill, at the pin group in the middle of the north edge. The repair that follows global routing
inserted 9,437 buffers, nearly all on nets that run over the lanes, whose pins want sharper edges
than the bare wire gives. After it, setup at SS was met (+0.2 ps) and hold at FF missed by 6.1 ps on
five ``hs_tdata`` inputs. Our stop before detailed routing asks for no hold miss. For this run it
was loosened to allow hold misses within 2% of the period, so that the top could be routed for its
layout checks, and the extracted parasitics then cleared the miss. The stop has since been put back
as it was, so ``make top-route`` now ends at global route on this database (hold -6.1 ps at FF) until
the hold miss on the hidden-state inputs is repaired before routing.

Detailed routing converged in six passes (2,099, 412, 148, 47, 35, then 0 violations), with no
antenna violation, 556 mm of wire, and nothing on M8 or M9.

=================  ==============  ==============  ==============
Figure             Clock tree 6    Global route    Final, RCX
=================  ==============  ==============  ==============
Setup WNS, SS      -20.2 ps        +0.2 ps         -8.6 ps
Setup TNS, SS      -161.3 ps       0               -218.0 ps
Hold WNS, SS       +18.5 ps        +26.0 ps        +27.0 ps
Hold WNS, FF       +10.0 ps        -6.1 ps         +8.4 ps
Router violations  n/a             n/a             0
=================  ==============  ==============  ==============

On the extracted parasitics the worst setup paths are ``hs_tdata`` inputs into the loader's beat
registers (-8.6 ps at SS), and the worst hold is between two of the result unit's store registers.
After routing the top has 37,606 cells besides taps and fill, 17,277 of them repair buffers, against
25,442 after placement 13.

Sign-off timing
---------------

The sign-off command's slack, clocks and electrical checks were run on the routed top, which took 30
minutes for three modes at three corners. Electrical passed. Slack failed in three ways::

  fail setup/func/SS: -0.017285 ns (at least 0), hs_tdata[7] to u_hs_loader.beat[7]$_DFF_P_/D;
       211 of 13527 endpoints miss, by 1.638 ns in all
  fail hold/shift/SS: -0.078162 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D;
       10 of 13539 endpoints miss
  fail output_setup/lanes_off/SS: -0.46545 ns (at least 0), u_result_unit.store_beat[0][4]$_DFFE_PP_/QN
       to scan_out[35]; 2 of 101 endpoints miss

The first is the hidden-state input window below, 8.7 ps worse than the flow's own extraction. The
second and third come from modes that the flow never repairs. The functional SDC drops hold from the
asynchronous inputs, and the shift constraints keep it, so nothing buffers the raw reset and
power-good pins into their synchronizers. The functional SDC also cuts the paths to ``scan_out``, and
the ``lanes_off`` constraints do not, so the last flop of chain 35 is timed there against half a
period to its pin. Functional hold was met at every corner (+8.7 ps at FF).

Constraint fault
----------------

Once the tree stands, the SDC gives the asynchronous inputs (``pwr_lane_good``, ``core_rst_n`` and
``fabric_rst_n``) their 0 ps input delay against the mean clock arrival, through a reference pin. Their
``set_max_delay -ignore_clock_latency`` then counts from that arrival, not from 0, so the 833 ps bound
shrinks by the whole latency::

  Startpoint: pwr_lane_good (input port clocked by core_clk)
   0.0  749.0 v input external delay
        901.8   data arrival time
  833.0  833.0   max_delay
  -68.8   slack (VIOLATED)

With a plain ``-clock core_clk`` input delay the same paths have +677 ps. On the routed top they
pass at sign-off with 105 ps, but only what the latency leaves of the 833 ps bound is theirs. The
constraints are not ours to change here, so the fix is left to their owner.

What failed or was not checked
------------------------------

Setup at SS misses by 17.3 ps on the hidden-state inputs. Their window is narrow at both corners. The
beat registers are clocked about 25 ps after the mean arrival at SS and FF, which helps setup and
costs hold, and the hold buffers put in at FF then take the setup slack at SS. The sign-off clock
check (pin slew at TT, port-register skew) had not reported when this record was written. The rule
deck, LVS, antennas in the GDS and the drop were not run, no GDS was merged, and the routed netlist
was neither simulated nor proven equal to the RTL.
