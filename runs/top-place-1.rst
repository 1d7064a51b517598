Top: first synthesis and placement
==================================

The top was synthesized at SS with the lane as a hardened block, timed by the Liberty written from
the placed lane, and taken through the same floorplan, scan and placement steps. The die is 1,695.44 x
152.55 um: eight lanes of 197.91 x 100.44 um with 10 um channels, a 20 um always-on column at each
end, and a band of 50 um of rows along the north edge.

Synthesis
---------

The first synthesis gave 18,681 cells and 5,081 registers (the last, 19,492 and 5,249). Its estimate
missed the clock by 39 ps in the ln unit (``u_result_unit.u_ln.s1_rest`` to ``s2_step``).

Runs
----

==========  ==========================================================  =========  ===========
Run         Change                                                      WNS (ps)   TNS (ps)
==========  ==========================================================  =========  ===========
1           plain timing-driven placement                               -364.2     -36,542
2           loader and result unit fenced at the band's ends            -3,203.5   -224,044
3           the same fences inclusive and at a quarter density          -5,457.1   -183,997
4           the fences guide global placement only                      -395.6     -53,411
5           no fences (RTL of the time)                                 -329.8     -50,768
6           fences for the loader, result unit, weight pin registers    -2,410.2   -980,161
            and each lane's slice stage, global placement only
7           a fence for the weight pin registers only                   -472.9     -66,669
8           no fences, last RTL                                         -341.1     -39,616
9           as 8, with register copies in placement and repair          -324.6     -15,995
==========  ==========================================================  =========  ===========

In runs 2 and 3 repair buffers on nets of a fenced unit joined its group and were legalized into its
box, up to 757 um from their nets (a single buffer stage took 1.7 ns). Dropping the fences before
repair (run 4) kept the displacement to 35 um, but no fence improved on plain placement: a unit pulled
to its pins lengthens its paths to the sequencer in the middle of the band by as much. The flow has no
fences now. Run 9 lets placement and setup repair copy registers whose loads lie far apart, which more
than halved the TNS; the lane reset register is not copied, because a gate for the scan bypass stands
between it and the lanes.

Worst paths of the last run
---------------------------

::

  -325 ps  u_result_unit.u_ln.s1_rest[*]   -> u_result_unit.u_ln.s2_step[*] (18)
  -309 ps  hs_tlast                        -> u_hs_loader.failed, tlast_error, pending
  -293 ps  hs_tvalid                       -> u_hs_loader.draining, accepted, packet_open, hs_tready
  -265 ps  u_power_seq.lane_reset_n        -> u_lane7/rst_n (-219 ps to u_lane0/rst_n)
  -219 ps  u_hs_loader.hs_tready           -> hs_tready
  -157 ps  res_tready                      -> u_result_unit.state[*], emit_head[*]
  -153 ps  u_result_unit.res_tdata[*]      -> res_tdata[*] (64)
  -127 ps  u_result_unit.u_add.s1_subtract -> u_result_unit.u_add.s2_leading[*]

Run 5 also showed ``u_result_unit.state`` to ``u_power_seq.count`` (-318 ps), the synchronized core
reset to the loader and sequencer (-298 ps), ``u_step_seq.hidden`` to the loader and to
``u_weight_spine.lane_hidden`` (-295 ps) and ``w_data`` to ``u_weight_spine.pin_data`` (-251 ps);
register copies took these off the worst list.

Diagnosis
---------

Apart from the ln stage, which is logic depth, every failing path crosses the band: 600 to 800 um
between a unit at one end and the pins or the sequencer in the middle, in one 833 ps cycle with logic
at one end and a port budget at the other. Repair strings 10 to 12 buffers on each (about 60 ps a
stage), so the wire alone costs 500 to 700 ps. Placement cannot serve both ends; the stream ports need
their logic registered next to the pins, and the lane resets, configuration and status need a register
stage near the unit that reads them. Those changes belong to the RTL.

Congestion is low: in global routing two edges reach their adjusted capacity, with tracks to spare. The
SLVT share is 0.3%.
