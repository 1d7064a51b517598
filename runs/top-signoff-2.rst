Top: sign-off run 2, and route 3
================================

Sign-off run 2 is the first whole run of the top. It was made on top route 2 with its ECO round (commit
``b148e55``), the lanes' frozen RTL of ``677258f`` and the lane's own run 7, with 12 jobs. It ran for 2 h 35 min and
was stopped when this work was landed, before its static IR, clock, constraint and record checks had
reported, so it has no verdict. Its lines up to then::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 142 s
  PASS  structure    7 of 7 items passed, 145 s
  PASS  design       14 of 14 items passed, 148 s
  PASS  bench        16 of 16 items passed, 180 s
  PASS  equiv        6 of 6 items passed, 202 s
  PASS  coverage     3 of 3 items passed, 203 s
  PASS  rtl          6 of 6 items passed, 234 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      24 of 24 items passed, 302 s
  PASS  mutants      2 of 2 items passed, 582 s
  PASS  placement    4 of 4 items passed, 1167 s
  PASS  lvs          7 of 7 items passed, 2383 s
  FAIL  crossings    10 of 11 items passed, 4966 s
  PASS  parasitics   3 of 3 items passed, 5730 s
  PASS  electrical   19 of 19 items passed, 5730 s
  OPEN  slack        49 of 51 items passed, 5732 s
  PASS  corners      14 of 14 items passed, 5733 s
  PASS  drc          3 of 3 items passed, 6259 s
  PASS  grid         9 of 9 items passed, 8395 s
  PASS  macros       7 of 7 items passed, 8512 s
  PASS  power        4 of 4 items passed, 9038 s

The two setup misses are the hidden-state inputs again, by 2.6 ps at SS on 22 beat registers, in
``func`` and in ``lanes_off``, which times the same ports. The flow's extraction had read the same
paths 11 ps better (+8.5 ps after the ECO), so the ECO's setup margin is now 15 ps. Hold was met
in every mode, by +15.9 ps at FF. The other failure was a crossing: power-good reaches the result
unit's input registers and the spine's status registers through the scan-mode leg of the clamp select,
a path that the functional constraints already cut. It is now listed as a crossing of its own, and a
crossings run on the same layout then passed (12 of 12 items).

The rule deck ran on 498 of the die's 2,490 windows, as the sign-off command draws them, and found
nothing beyond the rules that stock blocks break too. The LVS check passed. The kit has no LVS deck, so it traces the metal of the
GDS to the cells' pins, and does not look inside the lanes.

Route 3
-------

While run 2 was going, the project's own checks found two faults in route 2 that no sign-off check
looks for:

* Setup repair had merged six of the 96 clamp gates into larger gates (for example lane 0's
  ``sts_final`` into ``remap7953``, an AND3). The outputs were still clamped, but the UPF names the
  RTL's clamps as its isolation cells. ``make top-check`` failed on it, and ``make upf-check`` would
  too.
* The top's chains 34 and 35 ended on result-unit data registers, which have no reset, so
  ``scan_out[35:34]`` were unknown in functional mode from reset on, in the power-cycle simulation.

Route 3 keeps the clamp gates as instantiated and ends each of the top's chains on the nearest flop
with a synchronous reset. With the ECO's 15 ps setup margin its round reached +12.0 ps setup and
+14.4 ps hold by the flow's own extraction. Its checks:

=================================  =================================================================
Check                              Route 3
=================================  =================================================================
top-check                          PASS: channels 9.97 to 10.01 um, SLVT 13.6%, 96 of 96 lane
                                   outputs through one clamp gate, in the top's rows
upf-check                          PASS: 2 domains, 9 isolation strategies on the 96 clamps
power-cycle-sim                    PASS: the second step (one_row, H = 256) matched the model bit for
                                   bit, no functional or top scan output unknown, 0 of 5,647 flops
                                   and 0 of 1,056 SRAM words known in each lane after the rail fell
scan-sim                           PASS on every chain of both levels
flat-timing                        func SS -16.0 ps (hidden-state inputs), every other mode and
                                   corner met (-19.4 ps with the ECO's earlier 8 ps margin)
Sign-off slack and                 slack PASS, 51 of 51 items (hidden-state inputs +5.8 ps in
electrical only                    lanes_off at SS); electrical FAIL: 4 pins over the 320 ps slew
                                   limit by 13 ps at SS (rebuffer8066/A), and 32 lane scan outputs
                                   reach their ports straight from the clamp gates with no buffer
=================================  =================================================================

The kept clamp gates are also why the lanes' scan outputs lost their port buffers, which the flow
puts in after placement, and the 15 ps ECO margin left four slews just over the limit. Neither has
been repaired yet.

.. image:: lmh_top_west_routed.png

The picture shows route 3's west end (``make top-image-routed``): the loader's rows beside the
hidden-state pins, lane 0 and lane 1, and the band of the top's own rows along the north edge.

A fourth route, in which the lane outputs were wired straight to their clamps with no buffer between
(nets kept untouched from placement on), missed setup by 135 ps at global route: the merge clamps
were placed far from lane 7's east pins, and its 46 output pins then drove the whole distance. It was
dropped. On route 3, 406 buffers and inverters of the top's always-on rows stand between 85 lane pins
and their clamps, and take inputs from a lane whose rail is off. That stands in the pending list.

What was not checked
--------------------

Route 3 has had no whole sign-off run: rule deck, LVS, IR, power, gate-level simulation and the rest
were run only on route 2, and the top's static IR was not reached in any run, so there are no IR
maps of ``VDD`` and ``VDD_LANE`` yet. The power-cycle simulation checks the lanes' 32 scan outputs only
while the clamps hold them; with the lanes powered and the clamps open they are sampled but not
required to be known. The IR figures rest on the lane's power from its own run and the kit's
typical-only SRAM Liberty, and are estimates.
