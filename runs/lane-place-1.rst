Lane: first synthesis and placement
===================================

The lane was synthesized at SS and taken through the floorplan, the scan swap, a first global
placement with the chains stitched on it, timing-driven placement with setup repair, and detailed
placement. The RTL was the working tree's while the lane's arithmetic landed, so the cell count moved
between runs; the table gives the first and the last.

Synthesis
---------

==========================  =================  =================
Figure                      First synthesis    Last run
==========================  =================  =================
Cells                       32,599             33,177
Registers                   5,854              5,886
Area with the five SRAMs    10,064 um2         10,073 um2
Standard-cell area          4,378 um2          4,508 um2 (LEF)
==========================  =================  =================

The synthesis estimate met 833 ps by 3 ps. Its latest path ran from the product signs to the partial
sums of the dot-product array (``u_dot.g_head[1].u_sum``).

Outline
-------

With 4,508 um2 of cells and 5,686 um2 of SRAM, 53% gives a core of 195.75 x 98.28 um and a die of
197.91 x 100.44 um. The 84 um columns stand on the core's south edge with 14 um of rows above them, so
the cell area is well above the 2,500 um2 at which the columns stop fitting.

The router's ``initialize_floorplan -utilization`` counts standard cells only. On this netlist it would
have made a core of 8,506 um2 (65 um tall), which cannot hold the columns, so the outline is computed
from cells and macros by ``flow/lane/outline.tcl`` and handed to the flow as ``DIE_AREA`` and
``CORE_AREA``.

Placement
---------

All 5,886 flops became SDFH and were stitched into four chains of 1,471 and 1,472 flops. Setup repair
ran on the global placement with SLVT barred, so the SLVT share stayed at what synthesis chose.

==========================  ==========
Figure                      Placed
==========================  ==========
WNS / TNS at SS             +17.1 ps / 0
Worst hold (ideal clock)    +20.6 ps
Cells / SLVT share          36,273 / 2.9%
Design area, utilization    11,009 um2, 57%
Global-route overflow       0 (one edge at its adjusted capacity, with free tracks)
==========================  ==========

The closest paths, all inside the arithmetic::

  +17 ps  u_lse.u_exp.s1_scaled          -> u_lse.u_exp.s2_power
  +18 ps  u_dot.g_head[*].u_sum.product_negative -> u_dot.g_head[*].u_sum.partial_sum
  +19 ps  u_lse.u_exp.s3_rest            -> u_lse.u_exp.s4_step
  +20 ps  u_dot.u_close.out_tag          -> u_dot.u_accumulator.u_add.s1_small
  +20 ps  u_lse.fixed_a                  -> u_lse.u_fma.s1_product

The floorplan check passed (outline 53.0%, columns and orientations, keep-outs, pin sides and
heights, layers, four chains, SLVT). The placed netlist was proved equal to the RTL with ``scan_en``
held at 0. The sign-off command's early run passed lock, placement (taps), sdc, constrained and
exceptions in both modes.

Not yet checked
---------------

Hold and the port budgets count from a clock tree that does not exist yet. The SRAM timing is the
kit's typical view with 10% derate, so every slack through an SRAM is an estimate.

.. image:: lmh_lane_placed.png
