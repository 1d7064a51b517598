Cell growth from synthesis to routing
=====================================

The top synthesizes to 20,297 cells, and top route 5 (the layout of top sign-off 3) has 31,061
besides taps and fill, 10,764 more. The lane grows from 28,802 to 33,523 on lane route 4 (the layout
of lane sign-off 7). We counted the cells of both levels by kind at every stage of the flow to see
where the growth comes from.

Nearly all of the top's growth is buffering: 4,974 hold buffers and 4,884 repair buffers, with 642
port buffers and 400 clock tree buffers beside them. The hidden-state input port alone carries 1,488
hold buffers and 148 port buffers.

How the cells were counted
--------------------------

Cells from synthesis keep their names through the flow, and the layout tool names the cells that it
adds after the step that adds them (``hold``, ``rebuffer``, ``load_slew``, ``remap``, ``input`` and
``output``, ``clkbuf_``), as does our own flow (``clamp_port_buf`` at the top, ``sram_clock_buffer``
in the lane). Ties are counted by their master, and taps and fill apart, as sign-off counts. The
census stops on a cell of no known kind, which it did once, on the lane's SRAM clock buffers, before
their name was added to the clock tree's. ``scripts/test_cell_growth.py`` runs it on a small block
and on broken copies of its files (an unknown cell, a short COMPONENTS section, no NETS section, an
unreadable net, a netlist of two modules, a port pattern that matches nothing), and each broken copy
fails.

The build folders read were those of lane route 4 and top route 5. Their final DEF and synthesis
netlist have the same SHA-256 as the inputs listed in the report of lane sign-off 7 and top sign-off 3.
The stages that keep only a database (after scan stitching, after global placement and after
detailed routing) were written out as DEF into a folder of our own. Commands::

  make lane-cell-growth top-cell-growth BUILD=<build of lane route 4 and top route 5> \
    CELL_GROWTH=<folder of our own> THREADS=4
  python3 scripts/test_cell_growth.py

The make run took 69 s. Its final column agrees with sign-off's placed count at both levels (31,061 and
33,523), and its taps, fill, ties and clock buffers with the flow's own final figures.

Top, stage by stage
-------------------

From ``cells.rpt`` of the top. The floorplan column follows the tie split and the scan swap, and the
placed column the repair after global placement. The ECO column is the final database.

==================================  =========  =========  ========  ============  ======  ==========  ============  ======  ======
Kind                                Synthesis  Floorplan  Stitched  Global place  Placed  Clock tree  Global route  Routed  ECO
==================================  =========  =========  ========  ============  ======  ==========  ============  ======  ======
Logic from synthesis                20,190     20,190     20,185    20,026        19,897  19,806      19,788        19,788  19,788
Clamp gates                         105        105        105       105           105     105         105           105     105
Tie cells                           2          88         88        88            88      88          88            88      88
Port buffers                        0          0          0         752           747     673         610           610     610
Clamp port buffers                  0          0          0         32            32      32          32            32      32
Repair buffers (setup, slew, load)  0          0          0         4,455         4,780   4,851       4,884         4,884   4,884
Rebuilt logic                       0          0          0         0             91      180         180           180     180
Clock tree buffers                  0          0          0         0             0       400         400           400     400
Hold buffers                        0          0          0         0             0       2,592       4,541         4,541   4,974
Cells, taps and fill aside          20,297     20,383     20,378    25,458        25,740  28,727      30,628        30,628  31,061
==================================  =========  =========  ========  ============  ======  ==========  ============  ======  ======

Every stage holds 7,834 taps from the floorplan on, and the final database 2,703,893 fill cells.

======================================================  =========  =====
Growth of the top, synthesis to ECO                     Cells      Share
======================================================  =========  =====
Hold buffers                                            4,974      46%
Repair buffers (setup, slew, load)                      4,884      45%
Port buffers, clamp port buffers included               642        6%
Clock tree buffers                                      400        4%
Tie cells                                               86         1%
Rebuilt logic (180) less synthesized cells removed      -222       -2%
In all                                                  10,764
======================================================  =========  =====

Hold buffers
~~~~~~~~~~~~

The census follows each hold buffer back through its chain of buffers to the driver and forward to
the pins it feeds:

================================================  ==========  ============  =====
Where the hold buffers sit                        Clock tree  Global route  ECO
================================================  ==========  ============  =====
``hs_tdata`` pins to the loader's beat registers  1,412       1,488         1,488
``w_data`` and ``w_scale`` pins to the spine      706         1,321         1,387
Loader to lane 0's chain inputs                   95          444           444
Spine to the lanes                                163         429           432
Lane pins to lane pins and clamps                 2           199           199
Scan links (into a scan input)                    63          201           509
Other ports                                       8           15            15
Other register and logic paths                    143         444           500
In all                                            2,592       4,541         4,974
================================================  ==========  ============  =====

The input budgets count from the mean clock arrival with no delay outside the pin at the minimum, so
every port register that is clocked later than that mean at FF needs the difference delayed between
pin and register. The loader's registers are clocked that way (the records of top route 2 and top
sign-off run 3), and after routing each of the 256 bits of ``hs_tdata`` runs through five to eleven
repeaters::

  Repeaters fed from hs_tdata* (256 bits)
  Kind          floorplan  stitched  global-place  placed  clock-tree  global-route  routed  final
  port buffers          0         0           256     256         203           148     148    148
  hold buffers          0         0             0       0        1412          1488    1488   1488

So on the hidden-state port, 1,488 cells are hold buffers and 148 are port buffering. The repair
at the clock tree and global route took out 108 of the 256 port buffers that placement had put
there. Port buffering on the whole top
is 954 buffers at placement (821 inputs, 101 outputs and the 32 clamp port buffers), of which 642
remain after routing. The ECO's 433 hold buffers went mostly onto scan links (308), which the ECO
times in shift mode as well.

Repair, clamps and scan
~~~~~~~~~~~~~~~~~~~~~~~

Of the 4,884 repair buffers, 4,455 were in place after global placement, and 3,593 of them are
inverters. They sit mostly on nets along the band: the spine's registers out to
the lane pins (1,095), logic to logic (541), ``w_data`` to the spine (496), registers to registers
(447) and to logic (419), the lane outputs up to their clamps (351), the ``scan_en`` tree (389) and
the ``scan_in`` ports (244).

The clamp cells are the 105 gates from synthesis (96 AND2 and 9 inverters), kept as they are, and the
32 clamp port buffers. Between 85 lane pins and their clamp gates stand 351 repair buffers and one
hold buffer, the 352 of the ``clamp_inputs`` pending row.

Scan adds no cells of its own. The swap replaces all 5,658 flops one for one, and stitching removed the
five synthesized buffers that held ``scan_out[32]`` to ``scan_out[36]`` low. Its cost is in the
``scan_en`` tree and the 509 hold buffers on chain links.

Lane
----

==================================  =========  ======  ==========  ======
Kind                                Synthesis  Placed  Clock tree  Routed
==================================  =========  ======  ==========  ======
Logic from synthesis                28,801     28,024  27,367      27,357
Tie cells                           1          8       8           8
Port buffers                        0          481     480         480
Repair buffers (setup, slew, load)  0          2,890   2,924       2,932
Rebuilt logic                       0          662     1,471       1,470
Clock tree buffers                  0          0       413         413
Hold buffers                        0          2       649         863
Cells, taps and fill aside          28,802     32,067  33,312      33,523
==================================  =========  ======  ==========  ======

The lane's 4,721 more cells are 2,932 repair buffers (341 of them the ``scan_en`` tree), 863 hold
buffers, 480 port buffers, 413 clock tree buffers (five of them the flow's own SRAM clock buffers), 7
ties, and 1,470 rebuilt cells in place of 1,444 synthesized ones. The hold buffers sit on the
hidden-state chain inputs (345), the weight inputs (185), the control inputs (68), scan links (227),
the merge inputs (16), seven SRAM inputs and 15 other paths. That is within the 600 to 1,200 that
the specification expects. Stitching removed the four buffers that held the lane's scan outputs low.

How sign-off counts
-------------------

Sign-off's size check counts synthesized cells, buffers and ties aside (28,797 in the lane and
20,262 at the top), against the locked plan of 50,000 and 32,000 with limits of 75,000 and 48,000.
Its placed count leaves taps and fill out and has no limit. ``signoff.csv`` records the synthesis
count with buffers and ties (28,802 and 20,297). The README's 20,038 cells at synthesis come from top
placement 12, before the RTL changes that led to route 5 (whose own synthesis report gives 20,305,
the eight lanes included).

Found on the way
----------------

* The spine's second slice stage is not above its lanes. Lane 0's 64 slice registers sit a median
  388 um east of the lane's west edge and lane 7's 325 um west of it, while those of lanes 3 and 4
  stand 84 to 92 um in. The wires from the spine to the lanes carry 1,095 repair and 432 hold
  buffers.
* 195 hold buffers sit on lane 4's outputs, 194 of them on the chain and merge wires to lane 5 (148
  on ``hs_out_data``). They stand in the band above lane 4 (x 926 to 1,038 um, y 100 to 104 um), so
  those wires leave their 10 um channel. No other pair of neighbours has more than four. The lanes'
  clock arrivals were not compared.

What was not checked
--------------------

The census classes a cell by its name, and a step that reused one of the names for another purpose
would be counted under the wrong kind. The hold ECO at FF (branch ``top-hold-eco-ff``) was not
counted from its database, and its 612 hold buffers are taken from the record of top sign-off run 3.
No layout was rebuilt for this record.
