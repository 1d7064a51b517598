Lane route 5: input buffers beside their pins, for the lane's timing model
==========================================================================

Lane route 5 is the lane flow of commit ``37475dc``, run on the working tree at that commit with the
layout stages at 6 threads; lane sign-off 9 is the sign-off command's run on its result (``make
lane-signoff``, 6 jobs). The release runs of ``6fa63bf`` and of release 1.1 built the same layout again
from clean checkouts (``release-run-6fa63bf.rst``, ``release-1.1.rst``), with the same final DEF.

The miss
--------

``make lane-model-check`` holds each corner's Liberty view of the lane to the routed lane's own port
timing, at three points of clock slew, data slew and load, every arc within 3 ps. In the release 1.0
run it failed at every corner on 34 setup arcs of 17 inputs, all of the merge chain: ``mg_in_valid`` and
``mg_in_data`` bits 0, 1, 3, 4, 6, 9 to 17, 19 and 23. The worst was ``mg_in_data[17]``, 6.08 ps at SS,
6.11 at TT and 6.15 at FF, at the third point (160 ps of data slew); at the second point (40 ps) the 17
inputs were 3.2 to 3.9 ps off. Every miss had the same sign: the view's setup was smaller than the
lane's, so the top would have read these inputs optimistically.

The cause
---------

Timing ``mg_in_data[17]`` alone on the routed lane of release 1.0 (SS, the views' SDC with the model
check's zero port delays, clock and data slew 40 ps) showed 17.75 ps of wire between the pin and the
first cell, ``input180`` (a BUFx3), and the slew rising there from 40 to 81.7 ps. The same session,
read from the lane's database and parasitics as the views are written, gave the same slack as the check
(setup -77.20 ps against the view's -81.12), so the difference lies in the view writer and not in the
check's inputs. A grid of clock and data slews (0 to 160 ps each) matched the view's table exactly along
the clock-slew axis and drifted along the data-slew axis: 1.4 ps at 20 ps, 3.9 at 40, 5.6 at 80 and 6.1
at 160. The view writer thus applies the slew at the pin as if it reached the first cell unchanged, and
misses what a long port net does to it.

The port nets were long. Measured from the database of release 1.0, the 17 failing inputs were exactly
the 17 inputs whose port buffer lay furthest from its pin, 96.8 to 114.5 um (``mg_in_data[3]``: 114.5
um). Global placement puts each port buffer by its loads, and the merge logic that these inputs feed lies
at the far side of the lane from the west-edge pins. The next inputs were 47.9 to 68.1 um from their
buffers and stayed within the 3 ps.

The fix
-------

``flow/lane/resize_post.tcl``, run after the resizer's stage of placement and ahead of the setup repair
on the global placement, moves every input port's buffer (a port net with a single load that is a
buffer) onto its pin, inside the core, and lets detailed placement legalize it. It placed 289 buffers;
the clock, the scan enable and the other inputs with several loads have no buffer of their own and were
left alone. The long wire now lies behind the buffer, where the view writer follows it. After the run,
every input buffer lay within 6.0 um of its pin. Two port nets still reach further: ``scan_in[1]``,
whose load a later repair replaced with a buffer of its own (51.1 um), and ``scan_en``, which has three
loads and so no port buffer (43.9 um); both are within the check's tolerance (``scan_in[1]`` gives the
largest difference, 0.75 ps).

Before and after
----------------

=========================================  ==========================  ==========================
Figure                                     Release 1.0 (``cd584ec``)   Lane route 5 (``37475dc``)
=========================================  ==========================  ==========================
Lane model check, largest difference       -6.15 ps (FF), 64 failures  -0.75 ps (FF), PASS
Farthest input buffer from its pin         114.5 um                    51.1 um (``scan_in[1]``)
Flow: setup at SS / hold                   +13.9 / +4.2 ps             +18.1 / +9.0 ps
Sign-off: setup at SS / hold (worst)       +20.7 / +4.9 ps             +24.4 / +8.7 ps
Cells placed                               33,523                      33,229
Cell area                                  4,844.1 um2                 4,862.1 um2
Wire length                                243,178 um                  241,719 um
Power, sustained compute                   51.46 mW                    51.58 mW
Static drop (worst rail)                   0.42%                       0.34%
Sign-off verdict                           SIGNOFF PASS (28 passed)    SIGNOFF PASS (29 passed)
=========================================  ==========================  ==========================

The before column is lane sign-off 8 of the release 1.0 run; the after column is lane route 5 and lane
sign-off 9. The lane's LEF abstract is the same file before and after, since pins, outline and
obstructions did not move, so the top's floorplan and grid need no change; the top was built again
because its flow reads the lane's Liberty (top route 9, ``top-route-9.rst``).
