Integration notes
=================

The engine is placed once per HBM3E channel, 16 times on the die. Each copy
is a long, flat block of about 1,590 x 145 um whose north edge faces the
channel's read port, whose west edge takes the hidden states from the core
cluster and whose east edge sends the results. Inside it, eight lanes share
a rail, ``VDD_LANE``, that the package regulator switches off whenever
decode is idle, while the rest of the block stays on ``VDD``. These notes
list what the chip around the engine must provide. The ports and registers
are specified in the engine interface document and the design in the engine
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Ports timed on it
   * - ``core_clk``
     - 833 ps
     - The weight, hidden-state and result streams
   * - ``fabric_clk``
     - 2.0 ns
     - AHB-Lite, ``irq`` and ``pwr_lane_req``

Both clocks must run whenever either reset is asserted, because every flop
resets synchronously. The resets may be asserted and released in any order
and at any time, and each must stay low for the minimum time that the
interface document gives.

A core reset loses the stream counts and can cut a result packet without
``res_tlast``, so the weight source, the hidden-state source and the result
sink must be reset or flushed together with ``core_rst_n``. The AHB-Lite
master and interconnect must be reset with ``fabric_rst_n``, because a
transfer in its data phase when the fabric reset starts has no defined
outcome. A fabric reset alone leaves a running step, its results and the
lanes' power alone, so it can be used to recover the register block without
disturbing the streams.

Regulator
---------

The engine asks for ``VDD_LANE`` with ``pwr_lane_req`` and learns that it
is in range from ``pwr_lane_good``. The two form a four-phase handshake:

1. ``pwr_lane_req`` rises. The regulator brings ``VDD_LANE`` up and raises
   ``pwr_lane_good`` once the rail is within its operating range.
2. ``pwr_lane_req`` falls. The regulator lowers ``pwr_lane_good`` and may
   then remove the rail.
3. The engine raises ``pwr_lane_req`` again only after it has seen
   ``pwr_lane_good`` low and its own minimum off time has passed.

``pwr_lane_good`` must fall at least 10 ns before ``VDD_LANE`` leaves its
operating range, in every case, including a loss that the engine did not
ask for. The engine closes its clamps within four core cycles (3.3 ns) of
the pin falling, so the 10 ns leaves margin for the regulator's own
detection. ``pwr_lane_good`` is synchronized inside the engine and may
change at any time. It must not rise while ``pwr_lane_req`` is low.

``pwr_lane_req`` comes from a fabric-clock register and holds its value
through a fabric reset. While ``scan_mode`` is 1 it is held high.

Scan test
---------

The lanes must be powered for their chains to shift, and their outputs are
clamped whenever ``pwr_lane_good`` is low. A test runs as follows.

1. With both clocks running at the shift rate (10 ns) and ``scan_en`` low,
   raise ``scan_mode``. ``pwr_lane_req`` goes high.
2. Wait for ``pwr_lane_good`` to be high before the first shift. The clamps
   open only then.
3. Shift and capture as usual, with ``scan_en`` high to shift. Every chain
   has its own input and output, 37 in all, and no chain crosses a clock or
   a power domain.
4. Before lowering ``scan_mode``, assert both ``core_rst_n`` and
   ``fabric_rst_n`` and clock both domains for at least 16 cycles each with
   ``scan_en`` low. Every flop, the clamp enable and the regulator request
   among them, then holds its reset value.
5. Lower ``scan_mode`` with both resets still asserted, then release them.
   The engine comes up in reset with the lanes clamped, and the request
   falls so that the lanes power down.

Step 4 is what keeps the clamps closed on a rail that is about to drop.
Without it, the shifted contents of the clamp-enable register would take
over the clamps when ``scan_mode`` falls, and the request would follow the
shifted request register.

Power intent
------------

The UPF describes two power domains. The top domain holds everything in
``lmh_top`` outside the lanes, including the clamps, the lane clock gate and
the always-on columns, and is supplied by ``VDD`` and ``VSS``. The lane
domain holds the eight instances ``u_lane0`` to ``u_lane7`` and is supplied
by ``VDD_LANE`` and ``VSS``. Each lane's own ``VDD`` pin connects to
``VDD_LANE``. ``VDD_LANE`` is switched off the die, so the UPF has no power
switch, only the supply's on and off states. The engine's legal states are
both domains on, and the top on with the lanes off.

Every lane output that reaches the top domain is isolated to 0 in the
parent, with the clamp signal high as the isolation enable. These are lane
7's merge outputs and every lane's status and scan outputs. The isolation is
implemented by AND clamps instantiated in the RTL and placed in the top's
always-on rows, which the UPF names as its isolation cells. Signals between
lanes stay inside the lane domain and need none. Both domains run at the
same voltage, so there are no level shifters, and nothing is retained.

Bumps
-----

The block takes its power from M9 bumps at a 50 um pitch. ``VDD_LANE`` and
``VSS`` alternate over the lanes, and ``VDD`` and ``VSS`` over the band of
the top's own rows along the north edge. The chip's bump plan must provide
these at those positions, since the sign-off IR run uses them as its
sources.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Side
     - Top ports
   * - North, center
     - The whole weight port (``w_data``, ``w_scale``, ``w_valid``,
       ``w_ready``) in about 70 um, then AHB-Lite, ``pwr_lane_req``,
       ``pwr_lane_good``, ``irq``, clocks, resets and scan
   * - West
     - ``hs_tvalid``, ``hs_tready``, ``hs_tdata``, ``hs_tlast``
   * - East
     - ``res_tvalid``, ``res_tready``, ``res_tdata``, ``res_tlast``

The weight source must sit next to the north edge's center, because its
data registers see ``w_ready`` in the same cycle and its budget outside the
engine is the tightest of all the ports. The budgets of every port are
derived in the specification's section on timing. Signals use M1 to M7 and
the power grid M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Side
     - Lane ports
   * - West
     - ``hs_in_*`` and ``mg_in_*``
   * - East
     - ``hs_out_*`` and ``mg_out_*``, each at the same height as its west
       twin
   * - North, middle
     - ``wt_*``, ``ctl_*``, ``sts_*``, ``clk``, ``rst_n``, ``scan_*``

The lane routes signals on M1 to M6, and its grid ends in M7 straps that its
LEF shows as pins. It is used only inside ``lmh_top``.

Hand-off views
--------------

``make handoff`` takes the views of both levels from their final layouts
and collects them in ``build/handoff/lmh_lane`` and
``build/handoff/lmh_top``. Each folder has a ``MANIFEST`` that lists every
file with its size and the make target that wrote it. The views are only as
current as the last layout run of each level, and make rebuilds a level
first if its inputs have changed.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 42

   * - View
     - File
     - Made by
     - Checked against
   * - Lane GDS
     - ``lmh_lane.gds``
     - ``make lane-gds``
     - DRC and LVS of the lane's sign-off run
   * - Lane abstract
     - ``lmh_lane.lef``
     - ``make lane-views``
     - The macros check of the top's sign-off run, which reads it with
       the lane's GDS
   * - Lane timing model
     - ``lmh_lane_SS.lib``, ``lmh_lane_TT.lib``, ``lmh_lane_FF.lib``
     - ``make lane-views``
     - ``make lane-model-check``, and the corners check of the top's
       sign-off run
   * - Lane netlist
     - ``lmh_lane.v``
     - ``make lane-final``
     - ``make scan-sim``, ``make power-cycle-sim``, ``make flat-timing``
       and ``make lane-model-check`` read it. The sign-off run proves its
       own netlist of the same layout against the RTL
   * - Lane parasitics
     - ``lmh_lane_SS.spef``, ``lmh_lane_TT.spef``, ``lmh_lane_FF.spef``
     - ``make lane-spef``
     - ``make lane-model-check``, which times the lane with them
   * - Lane constraints
     - ``lmh_lane_func.sdc``, ``lmh_lane_shift.sdc``
     - ``constraints/``
     - The SDC and timing checks of the lane's sign-off run
   * - Top GDS, lanes merged
     - ``lmh_top.gds``
     - ``make top-gds``
     - DRC and LVS of the top's sign-off run
   * - Top abstract
     - ``lmh_top.lef``
     - ``make top-lef``
     - Nothing yet
   * - Top netlist
     - ``lmh_top.v``
     - ``make top-final``
     - ``make scan-sim``, ``make power-cycle-sim``, ``make flat-timing``,
       ``make top-check`` and ``make upf-check`` read it. The sign-off run
       proves its own netlist of the same layout against the RTL
   * - Top parasitics
     - ``lmh_top_SS.spef``, ``lmh_top_TT.spef``, ``lmh_top_FF.spef``
     - ``make top-spef``
     - Nothing yet
   * - Top constraints
     - ``lmh_top_func.sdc``, ``lmh_top_shift.sdc``,
       ``lmh_top_lanes_off.sdc``
     - ``constraints/``
     - The SDC and timing checks of the top's sign-off run, and
       ``make flat-timing``
   * - Power intent
     - ``lmh_top.upf``
     - ``power/``
     - ``make upf-check`` against the top's netlist

Each corner's parasitics are extracted from the final database in a session
of their own. The kit's extraction rules hold a single RC model, so the SS,
TT and FF files of a level are the same extraction under three names. They
are kept apart so that a kit with corner rules needs no change downstream.

The lane's abstract has its signal pins on M4 and M5, its supply pins
``VDD`` and ``VSS`` on the M7 straps of its grid, and obstructions over the
whole block from M1 to M7. The top's abstract has its 1,032 signal pins on
M4 and M5 at the die edges, ``VDD``, ``VDD_LANE`` and ``VSS`` on its M9
straps, and obstructions from M1 to M9. Every SDC sources the sign-off
command's SDC helper, which places the port budgets at the mean clock
arrival of the built tree, so the chip's timing setup must provide it.

Lane timing model
~~~~~~~~~~~~~~~~~

The lane's Liberty is written in functional mode from the routed lane and
its extracted parasitics, one corner to a session, from the functional SDC
without its driving cells. The top's shift mode reads the same model. A
parent must read it as follows:

* Setup and hold constraints include the lane's own derates but not its
  clock uncertainty, which the parent adds.
* Clock-to-output arcs carry no derate. The parent's SDC must derate cell
  delays, as ``lmh_top``'s does by 5%.
* Of the two clock-to-output arcs of an output, the one with an
  ``sdf_cond`` holds the early times.
* An output's load axis counts the pin's own capacitance, which stands for
  the lane's wire behind the pin.

``make lane-model-check`` times the routed lane at each corner in a session
of its own, from the hand-off netlist and parasitics and from the SDC that
the views are written from. It then compares the setup and hold of every
input and the early and late clock-to-output of every output with the
Liberty of that corner, at three points:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20

   * - Point
     - Clock slew (ps)
     - Data slew (ps)
     - Load (fF)
   * - 1
     - 0
     - 0
     - 0
   * - 2
     - 40
     - 40
     - 10
   * - 3
     - 40
     - 160
     - 46.08

The clock slew is what the top's tree gives the lanes' clock pins (30 to 39
ps). The data slews span what the routed top gives the lanes' inputs, whose
median is 16 to 88 ps by port group and whose largest is 188 ps. These slews
were read at SS from the top's final netlist and parasitics with the lane's
SS view. Every arc must agree within 3 ps. The check fails on any arc
outside that, on a port or arc found on one side only, and on any line of
the Liberty or of the timing session that it cannot read. A copy of the SS
view with the rising setup of ``hs_in_valid`` moved by 10 ps must fail on
that arc alone, and runs first.

.. list-table::
   :header-rows: 1
   :widths: 10 14 30 16 30

   * - Corner
     - Arcs
     - Largest difference
     - Arcs outside 3 ps
     - Where
   * - SS
     - 1,928
     - -6.08 ps
     - 34
     - Setup of ``mg_in_data[17]``, point 3
   * - TT
     - 1,928
     - -6.11 ps
     - 34
     - Setup of ``mg_in_data[17]``, point 3
   * - FF
     - 1,928
     - -6.15 ps
     - 34
     - Setup of ``mg_in_data[17]``, point 3

The check fails at every corner on the setup of ``mg_in_valid`` and of 16
bits of ``mg_in_data`` at point 3, 14 of these bits also at point 2, and
``make handoff`` fails with it. The model reads these constraints up to 3.9
ps short at 40 ps of data slew and up to 6.1 ps short at 160 ps, which is
optimistic at the top, where these pins see 78 ps at the median and 166 ps
at most. The error grows with the wire between the pin and the first cell.
The ports concerned have about 14 fF on that net, against 0.5 fF for the
ports that agree within 1 ps. Hold, clock-to-output and every other port
agree within 2.9 ps, and at data slews of 20 ps and less every arc agrees
within 2 ps. Flat timing of the top does not use the model, and it is met.

The static drop of ``VDD``, ``VDD_LANE`` and ``VSS`` at the top, with each
lane cell's own drop added to the top's drop at the lane's pins, and of the
lane's ``VDD`` and ``VSS``, is drawn from the sign-off runs by
``make ir-maps``. A four-state
simulation of a power cycle on the final netlists goes with the views. It
shows the lanes corrupted while off, no top output unknown, and the next
step at H = 256 matching the model.
