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

``make handoff`` builds every view from a clean checkout and collects them
in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed top with the eight lanes merged in, and the lane's own
   * - DEF
     - The routed top
   * - LEF
     - The lane's abstract
   * - Liberty
     - The lane's timing model at SS, TT and FF, each written in a session
       of its own from constraints without a driving cell
   * - Netlist
     - The final netlists of the lane and the top
   * - SPEF
     - Parasitics of both levels from the flow's extraction
   * - SDC
     - The top's constraints for ``func``, ``shift`` and ``lanes_off``, and
       the lane's for ``func``
   * - UPF
     - The power intent above
   * - IR maps
     - Static drop of ``VDD`` and ``VDD_LANE`` at the top and of the lane's
       ``VDD``, drawn from the sign-off runs by ``make ir-maps``

A four-state simulation of a power cycle on the final netlists goes with
the views. It shows the lanes corrupted while off, no top output unknown,
and the next step at H = 256 matching the model.
