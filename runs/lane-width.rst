Lane width: 8 or 4 weights a cycle
===================================

The lane was first synthesized at the planned width of 8 weights a cycle (``LANE_WEIGHTS`` = 8) and
again at 4, the other width that divides both the 8-weight slice and the 32-element block. The
specification's estimate for the lane is 25,000 cells, and the width is set to the one that comes
nearest.

======================  ===============  ===============
Figure                  8 weights        4 weights
======================  ===============  ===============
Cells at synthesis      32,599           28,807
Registers               5,854            5,647
Area with the SRAMs     10,064 um2       9,539 um2
======================  ===============  ===============

The dot-product array is most of the difference (16,784 cells at 8 weights against 12,813 at 4 in a
synthesis of the array alone). We set ``LANE_WEIGHTS`` to 4. A step then takes rows x H / 4 cycles
per lane, 1,048,576 at 1,024 rows and H = 4,096, twice the time at 8; the top accepts a weight beat
every other cycle, and the workload run of the top testbench still reads ``weight_rate_pct`` 100,
since the rate is counted against 8 x ``LANE_WEIGHTS``.

At 4 weights the lane placed with WNS +27.1 ps at SS, TNS 0 and no overflow, with 31,882 cells and an
SLVT share of 3.0%. The outline came out at a core of 190.67 x 95.58 um, 53.0% at synthesis, and the
floorplan check passed.
