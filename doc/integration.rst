Integration notes
=================

The engine is placed once per HBM3E channel, 16 times on the die. Each copy
is a long, flat block of 1,654.83 x 149.85 um whose north edge faces the
channel's read port, whose west edge takes the hidden states from the core
cluster and whose east edge sends the results. Eight lanes of
192.83 x 97.74 um stand in a row along its south edge, and a band of the
top's own rows runs above them. The lanes share a rail, ``VDD_LANE``, that
the package regulator switches off whenever decode is idle, while the rest
of the block stays on ``VDD``. These notes list what the chip around the
engine must provide. The ports and registers are specified in the engine
interface document and the design in the engine specification.

The width is the eight lanes (1,542.67 um), seven channels of 10 um between
them and an always-on column of 19.98 um at each end, rounded up to whole
54 nm sites, which gives 1,652.67 um of core. The height is one lane and the
49.95 um band, 147.69 um of core. A margin of 1.08 um on each side of the
core makes the die.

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
and at any time, and each must stay low for at least 16 fabric-clock cycles
(32 ns) (engine interface, Resets at the ports).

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

The engine asks for ``VDD_LANE`` with ``pwr_lane_req`` and learns that the
rail is in range from ``pwr_lane_good``. The two form a four-phase
handshake: ``pwr_lane_req`` rises, ``pwr_lane_good`` rises,
``pwr_lane_req`` falls and ``pwr_lane_good`` falls. The power sequencer in
the core domain runs the engine's side. ``pwr_lane_req`` is a fabric-clock
copy of the sequencer's request register, and ``pwr_lane_good`` passes a
two-flop synchronizer in the core domain and may change at any time. The
operating range of the rail is the ``ON`` state of ``VDD_LANE`` in the UPF,
0.63 to 0.77 V.

The tables below give the sequences. A step with no time is not bounded by
the documents, and in step 1 of a power-up the engine waits as long as the
regulator takes.

.. list-table:: Power-up
   :header-rows: 1
   :widths: 6 38 30 26

   * - Step
     - Engine
     - Regulator
     - Time
   * - 1
     - On POWER_UP, or on a START while the lanes are not on, raises
       ``pwr_lane_req``. The clamps stay closed, the lanes' reset asserted
       and their clock stopped. A step waits in power wait (STATUS.PHASE 1).
     - Brings ``VDD_LANE`` into its operating range and then raises
       ``pwr_lane_good``.
     -
   * - 2
     - Sees the synchronized ``pwr_lane_good`` high, starts the lanes'
       clock and holds their reset.
     - Holds the rail and ``pwr_lane_good``.
     - 16 core cycles (engine specification, Power)
   * - 3
     - Releases the lanes' reset and then the clamps. The lanes are on
       (STATUS.POWER 2).
     - Holds the rail and ``pwr_lane_good`` until the request falls.
     -

.. list-table:: Power-down
   :header-rows: 1
   :widths: 6 38 30 26

   * - Step
     - Engine
     - Regulator
     - Time
   * - 1
     - On POWER_DOWN, or after PWR_IDLE x 256 core cycles on and idle,
       waits until no step is pending, running or emitting.
     - Holds the rail.
     - The idle request falls within 64 core cycles of the count (engine
       interface, Power at the ports). PWR_IDLE is 0 after reset, which
       turns the idle limit off.
   * - 2
     - Closes the clamps, asserts the lanes' reset and stops their clock,
       in that order, and then lowers ``pwr_lane_req``.
     - Holds the rail.
     -
   * - 3
     - Waits for ``pwr_lane_good`` to fall.
     - Lowers ``pwr_lane_good``, and lets the rail leave its range only
       after the margin in the next column.
     - At least 10 ns from the fall of ``pwr_lane_good`` to the rail leaving
       its range (design review, R9)
   * - 4
     - Counts the lanes off once the synchronized ``pwr_lane_good`` has been
       low for PWR_OFF_MIN core cycles (STATUS.POWER 0). Only then can
       ``pwr_lane_req`` rise again.
     - Must be ready for the next request.
     - PWR_OFF_MIN, 64 core cycles after reset (engine interface,
       Registers)

PWR_OFF_MIN must cover the regulator's own minimum off time, counted from
the fall of ``pwr_lane_good``, because the engine may raise the request
again as soon as that count has run. The reset value is 53 ns at the core
clock, and the 16-bit field reaches 54.6 us.

The margin of step 3 applies in every case, including a loss that the
engine did not ask for. A loss runs as follows.

.. list-table:: Loss of the rail while the lanes are on
   :header-rows: 1
   :widths: 6 38 30 26

   * - Step
     - Engine
     - Regulator
     - Time
   * - 1
     -
     - Lowers ``pwr_lane_good`` before the rail leaves its range, with the
       margin of a power-down.
     -
   * - 2
     - Closes the clamps.
     -
     - Within four core cycles (3.3 ns) of the pin falling (engine
       specification, Power)
   * - 3
     - Sets ERROR.POWER_LOSS, aborts a step that has not ended its merge,
       and goes on from step 2 of the power-down.
     - As in a power-down.
     -

What is left of the margin once the clamps have closed is for the
regulator to detect the loss. A fall while the lanes are still powering up
finds the clamps closed, so it sets no error and only turns the sequence
into a power-down.

Once raised, ``pwr_lane_req`` stays high until ``pwr_lane_good`` has risen,
even when the power-up is cancelled, so the regulator must answer every
request. The exception is a core reset, which lowers the request at once,
even before ``pwr_lane_good`` has risen, so the request may then have lasted
a single fabric cycle. The regulator must then drop the request without
raising ``pwr_lane_good``. ``pwr_lane_good`` must not rise while ``pwr_lane_req`` is low.
``pwr_lane_req`` holds its value through a fabric reset, and a core reset
closes the clamps before it lowers the request. Its register has no reset,
so from power-on of ``VDD`` until ``core_rst_n`` has been asserted
with both clocks running, ``pwr_lane_req`` has no defined value and the
regulator must not act on it. While ``scan_mode`` is 1 it is held high.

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
parent by an AND clamp instantiated in the RTL (``lmh_clamp``) and placed in
the top's always-on rows, which the UPF names as its isolation cells. Each
lane L has a clamp enable, ``lane_clamp[L]``, high while the lane is
clamped. In functional mode it is a register that the power sequencer and a
fall of ``pwr_lane_good`` set, and in scan mode it is the inverse of the
``pwr_lane_good`` pin. Synthesis renames the enable nets, so the UPF names
each enable by the input pin of its clamp block's inverter
(``u_clamp_lane3.u_invert/A`` for lane 3).

.. list-table::
   :header-rows: 1
   :widths: 27 16 31 10 16

   * - Lane output
     - Clamp
     - Drives
     - Clamped
     - Enable
   * - ``u_lane7/mg_out_valid``
     - ``u_clamp_merge``
     - ``result_merge_valid`` (result unit)
     - 0
     - ``lane_clamp[7]``
   * - ``u_lane7/mg_out_first``
     - ``u_clamp_merge``
     - ``result_merge_first`` (result unit)
     - 0
     - ``lane_clamp[7]``
   * - ``u_lane7/mg_out_data[45:0]``
     - ``u_clamp_merge``
     - ``result_merge_data[45:0]`` (result unit)
     - 0
     - ``lane_clamp[7]``
   * - ``u_laneL/sts_final``
     - ``u_clamp_laneL``
     - ``lane_final[L]`` (weight spine)
     - 0
     - ``lane_clamp[L]``
   * - ``u_laneL/sts_nonfinite``
     - ``u_clamp_laneL``
     - ``lane_nonfinite[L]`` (weight spine)
     - 0
     - ``lane_clamp[L]``
   * - ``u_laneL/scan_out[3:0]``
     - ``u_clamp_laneL``
     - top port ``scan_out[4L+3:4L]``
     - 0
     - ``lane_clamp[L]``

L runs from 0 to 7, which makes 96 clamp gates, 48 on lane 7's merge output
and six on each lane. Zero is the idle value of each of these signals, so a
clamped lane looks like one that has no merge word to send and has not
finished its rows, and its chain outputs read 0 at the top's ports. Lane
7's ``hs_out_*`` pins are left open. The signals from lane to lane
(``hs_out_*``, and ``mg_out_*`` of lanes 0 to 6) stay inside the lane
domain and need no isolation. Both domains run at the same voltage, so
there are no level shifters, and nothing is retained.

Bumps
-----

The block takes its power from bumps on M9 at a 50 um pitch, in columns
that start 20 um inside the core's west edge (engine specification, Power
grid and bumps). Over the lanes, ``VDD_LANE`` and ``VSS`` alternate from
column to column in two rows 50 um apart, centred on the lanes' height.
Over the band, ``VDD`` and ``VSS`` alternate in one row centred on the
band, with their columns 25 um east of the lane row's columns. Each bump
lands on a 25 um square pad. In die coordinates the bumps stand at:

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 30 10 14

   * - Net
     - Region
     - Rows, y (um)
     - Columns, x (um)
     - Bumps
     - M9 straps under a pad
   * - ``VDD_LANE``
     - lanes
     - 24.97, 74.97
     - 21.08 + 100k, k = 0 to 16
     - 34
     - 2 or 3
   * - ``VSS``
     - lanes
     - 24.97, 74.97
     - 71.08 + 100k, k = 0 to 15
     - 32
     - 4
   * - ``VDD``
     - band
     - 123.81
     - 46.08 + 100k, k = 0 to 15
     - 16
     - 1 or 2
   * - ``VSS``
     - band
     - 123.81
     - 96.08 + 100k, k = 0 to 15
     - 16
     - 3 or 4

That is 34 bumps of ``VDD_LANE``, 16 of ``VDD`` and 48 of ``VSS``, 98 in
all. A column stops where its pad would cross the die's east edge. The
counts come from the sign-off power sources (``make top-bumps``), which hold
feed points rather than bumps. A pad is written as six points 4 um apart
along each M9 strap of its net that lies wholly under it, so a bump is a
set of such rows of six that share their centre height and lie within 25 um
of each other across the straps. Grouped that way, the 504 points of
``VDD_LANE`` make 34 bumps, the 132 of ``VDD`` make 16 and the 1,122 of
``VSS`` make 48, at the rows and columns above.

The pads land on the top's M9 and M8 straps:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Straps
   * - M9, north to south
     - 2 um wide and 1 um apart in an 18 um group of ``VDD_LANE``, ``VSS``,
       ``VDD_LANE``, ``VSS``, ``VDD``, ``VSS``, repeated across the die
       over its full height. The first ``VDD_LANE`` strap is centred at
       x = 11.08 um.
   * - M8 over the lanes, east to west
     - ``VDD_LANE`` and ``VSS`` pairs, 2 um wide and 1 um apart, at a 6 um
       pitch over the lanes' whole height, with a ``VDD_LANE`` strap
       centred on the lanes' mid-height. They drop onto the lanes' M7
       supply pins.
   * - M8 over the band, east to west
     - ``VDD`` and ``VSS`` pairs, 1.6 um wide, at a 10.8 um pitch

The M9 group repeats every 18 um, so a 25 um pad placed anywhere covers at
least two ``VDD_LANE`` straps, three ``VSS`` straps and one ``VDD`` strap.
The IR figures of the sign-off run hold only for the positions above, which
it uses as its sources, so the chip's bump plan must provide these bumps at
these positions. Signals stop at M7, so over the lanes M8 and M9 carry power
only.

Pins
----

The top's pins are on the die's edges, and the positions below are pin
centres in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Edge, layer
     - Top ports, in order
     - Pitch
     - Extent (um)
   * - North, M5
     - AHB-Lite, ``pwr_lane_good``, ``pwr_lane_req``, ``irq``
     - 192 nm
     - x = 783.5 to 801.8
   * - North, M5
     - The whole weight port (``w_data``, ``w_scale``, ``w_valid``,
       ``w_ready``), centred on the edge
     - 96 nm
     - x = 802.0 to 852.8
   * - North, M5
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 192 nm
     - x = 853.0 to 868.2
   * - West, M4
     - ``hs_tvalid``, ``hs_tready``, ``hs_tlast``, ``hs_tdata``
     - 192 nm
     - y = 147.9 down to 98.3
   * - East, M4
     - ``res_tvalid``, ``res_tready``, ``res_tlast``, ``res_tdata``
     - 192 nm
     - y = 147.9 down to 135.2

The weight source must sit next to the north edge's center, because its
data registers see ``w_ready`` in the same cycle and its budget outside the
engine is the tightest of all the ports. The stream pins on the west and
east edges stay beside the band. Signals use M1 to M7 and the power grid M8
and M9.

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

Port budgets
------------

The top's constraints give each port a budget outside the engine, derived
in the engine specification (Budgets, Timing). The table gives them as
the SDCs set them, in ps. ``func`` and ``lanes_off`` share their budgets,
and ``shift`` runs both clocks at the scan test's shift rate.

.. list-table::
   :header-rows: 1
   :widths: 24 14 17 17 28

   * - Interface
     - Clock
     - Inputs, max / min (func, lanes_off)
     - Outputs, max / min (func, lanes_off)
     - Shift, max / min
   * - Weight port
     - ``core_clk``
     - 330 / 0
     - 330 / 0
     - 3,000 / 0 both ways
   * - Hidden-state stream
     - ``core_clk``
     - 460 / 0
     - 460 / 0
     - 3,000 / 0 both ways
   * - Result stream
     - ``core_clk``
     - 415 / 0
     - 415 / 0
     - 3,000 / 0 both ways
   * - AHB-Lite
     - ``fabric_clk``
     - 900 / 0
     - 900 / 0
     - 3,000 / 0 both ways
   * - ``pwr_lane_req``, ``irq``
     - ``fabric_clk``
     -
     - 1,000 / 0
     - 3,000 / 0
   * - ``pwr_lane_good``, ``core_rst_n``
     - ``core_clk``
     - 0, ideal clock
     -
     - 3,000 / 0
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 0, ideal clock
     -
     - 3,000 / 0
   * - ``scan_en``, ``scan_mode``, chains 0 to 35
     - ``core_clk``
     - 417 / 0, held at 0
     - 417 / 0
     - 3,000 / 0 both ways
   * - Chain 36
     - ``fabric_clk``
     - 1,000 / 0, held at 0
     - 1,000 / 0
     - 3,000 / 0 both ways

In all three modes each input is driven by a ``BUFx4_ASAP7_75t_R`` (pin
``Y``) and each output drives 10 fF. Setup uncertainty is 25 ps and hold
uncertainty 8 ps, and cell and net delays are derated by 5% early and late.
In ``func`` and ``lanes_off`` the scan inputs are held at 0 by case
analysis. ``func`` does not time the chain outputs, while ``lanes_off``
times them against the budgets above. ``pwr_lane_good`` and the two raw
resets reach only synchronizers. Their paths inside the engine are bounded
to one core period with ``set_max_delay`` and have no hold check, so the
chip may drive them from any clock.

The budgets count from the mean clock arrival of the engine's registers,
not from the clock pin. Each SDC sources the sign-off command's SDC helper,
``/opt/signoff/sdc.tcl``, and its ``at_mean_arrival`` puts the budget on
the clock pin of the register nearest the mean arrival of all registers on
that clock. The chip's timing setup must provide that file at that path,
and must time the ports against that reference. A partner register whose
clock arrives at the same time as that reference gets the budget as given,
and any skew between them comes out of the budget. The minimum of 0 ps
leaves no hold margin on the chip's side. An input may change right at the
reference edge and an output may change as early as that edge, so a
partner clocked earlier than the reference, or one that needs a hold time,
must cover that on its side of the pin.

The reference is chosen per timing session from the netlist being timed.
Sign-off times each corner in a separate session, from the top's netlist
with the lane timing model, and the chip should do the same. A session that
holds SS and FF together takes one register for both, and a flat netlist
with the lanes' registers moves the mean. Either moves the reference, and
the hidden-state inputs have a window of only a few picoseconds between
hold at FF and setup at SS. Since release 1.1 the top's last repair also
times each corner with every port budget counted from that corner's mean
early or late clock latency instead of a register, so that the choice of
register, and the common clock path that the timer credits with it, cannot
make the layout's figures better than sign-off's.

Static drop maps
----------------

The maps of release 1.1 were drawn by ``scripts/ir_map.py`` as it stood at ``ab155f8`` (since reverted; ``make ir-maps`` fails on these reports, as the README lists) from
the static drop reports of top sign-off 6 and lane sign-off 11, and each
caption names its run, its commit, the worst figure, its place and the
limit. Inside each lane cell the map adds the top's drop at the lane's pins
to the lane's own drop from its run; the caption says where the top's drop
along a lane's pin shapes could not be rebuilt from the segment currents and
the lane's one value from the top's report stands in.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rail
     - Map
     - Worst
   * - ``VDD`` (top)
     - ``runs/ir_lmh_top_VDD.png``
     - 5.69 mV (0.81%) at ``_28350_``, limit 1.8%
   * - ``VDD_LANE`` (bumps to every lane cell)
     - ``runs/ir_lmh_top_VDD_LANE.png``
     - 10.6 mV (1.52%) at a cell of ``u_lane5``, both levels added, limit
       2.4%; the top's share 8.28 mV (1.18%)
   * - ``VSS``
     - ``runs/ir_lmh_top_VSS.png``
     - 7.84 mV (1.12%) at a cell of ``u_lane7``, both levels added; the
       top's share 7.35 mV (1.05%)
   * - Lane ``VDD`` and ``VSS`` (own run)
     - ``runs/ir_lmh_lane_VDD.png``, ``runs/ir_lmh_lane_VSS.png``
     - 2.35 mV (0.34%) and 2.41 mV (0.34%), limit 0.6%

Hand-off views
--------------

``make handoff`` takes the views of both levels from their final layouts
and collects them in ``build/handoff/lmh_lane`` and
``build/handoff/lmh_top``. In release 1.1 every view below was made by the
release run (``make signoff`` on a clean checkout of ``abada84``), which
also ran each check named beside it. Each folder has a ``MANIFEST`` that lists every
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

The top's abstract has its 1,032 signal pins on M4 and M5 at the die edges,
``VDD``, ``VDD_LANE`` and ``VSS`` on its M9 straps, and obstructions from M1
to M9, so the chip routes nothing across the block. The SDCs need the
sign-off command's SDC helper (see Port budgets).

The static drop of ``VDD``, ``VDD_LANE`` and ``VSS`` at the top, with each
lane cell's own drop added to the top's drop at the lane's pins, and of the
lane's ``VDD`` and ``VSS``, is drawn from the sign-off runs by
``make ir-maps``. A four-state simulation of a power cycle on the final
netlists goes with the views. It shows the lanes corrupted while off, no
top output unknown, and the next step at H = 256 matching the model.

Lane abstract
~~~~~~~~~~~~~

The lane's views are for use inside ``lmh_top`` only. The chip takes the
top's GDS with the lanes merged, and the top's abstract, netlist,
constraints and UPF. In the lane's abstract the chain pins are on M4 at the
west and east edges and the other signal pins on M5 in the middle of the
north edge. Its supply pins ``VDD`` and ``VSS`` are the north-to-south M7
straps of its grid, 0.544 um wide with a pair every 10.8 um, and the top's
M8 straps land on them. The lane routes its signals on M1 to M6, and
obstructions cover the whole lane from M1 to M7, so the top reaches a lane
only at its pins. The lane's ``VDD`` pin is joined to ``VDD_LANE`` at the
top.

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
     - -0.72 ps
     - 0
     - Setup of ``scan_in[1]``, point 3
   * - TT
     - 1,928
     - -0.73 ps
     - 0
     - Setup of ``scan_in[1]``, point 3
   * - FF
     - 1,928
     - -0.75 ps
     - 0
     - Setup of ``scan_in[1]``, point 3

These are the figures of lane route 5, which the release run of release 1.1
built again and checked with the same result in ``make handoff``. In release
1.0 the check failed at every corner, by up to 6.15 ps (``mg_in_data[17]``,
setup at FF, point 3) on the setup of ``mg_in_valid`` and 16 bits of
``mg_in_data``: their port buffers lay 97 to 115 um from their pins, and the
model writer applies the slew at the pin to the first cell, so it missed
what the long port net did to the slew. The lane's flow now places every
input's port buffer at its pin before the setup repair of placement, and the
long wires lie behind the buffers, where the model follows them
(``runs/lane-route-5.rst``). Flat timing of the top does not use the model;
it reads the lane's own netlist and parasitics.

Open items
----------

Release 1.4 is commit ``7742208``, built and judged by one
``make signoff`` from a clean checkout (release record in ``runs/``). Its
layout is that of releases 1.1 to 1.3, with the RTL's changes since
release 1.2 made as an ECO in the top's final stage. Both levels give
SIGNOFF PASS in that run: the lane (lane sign-off 15) and the top with its
eight lanes (top sign-off 10: DRC, LVS, clocks, electrical, slack, IR,
the frozen layout and every other check, with static drops of 0.81%,
1.18% and 1.05% on ``VDD``, ``VDD_LANE`` and ``VSS`` against 1.8%). The
engine is not signed off, because these items are open:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - Flat timing of the top with its eight lanes
     - functional setup at SS -18.7 ps on the weight and hidden-state
       inputs (-3,401 ps in all). Every other mode and corner meets it.
       The lanes' registers are clocked 54 ps (SS) and 43 ps (FF) after
       the top's, and the lanes at the row's ends cannot be clocked
       earlier. The chip should count the top's port budgets from the
       top's own registers, as sign-off does
   * - The top's cell count
     - 34,415 routed, 2,415 over the plan of 32,000, most of the
       excess in hold cells
   * - Hand-off views
     - the top's LEF and the parasitics have no check of their own
   * - Mutants
     - lane 102 survives the testbenches, and so did top 109 up to
       release 1.3. Both are proved equivalent under the interface's
       frame and start rules, and change an output only after inputs that
       those rules exclude

The README and ``signoff/pending`` carry the same list as the runs move on;
``signoff/pending`` holds the project's one miss, flat timing, since no
check of the sign-off command misses.
