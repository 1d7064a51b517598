Top: route 2, the ECO stage and sign-off run 1
==============================================

Top route 1 had left three classes of miss at sign-off: setup on the hidden-state inputs, hold in
shift mode on the raw resets and power-good, and setup in ``lanes_off`` on a chain output. It also
carried 17,277 repair buffers. Route 2 was built from a clean floorplan with four changes, each
aimed at one of those causes.

Changes
-------

* The repair no longer buffers nets over the lanes against crosstalk. The layout tool does this by
  default for every net that runs over a hardened block, and no limit asks for it (the tool setting
  is in ``tools/``). The routed top went from 37,606 to 30,457 cells, 6,038 of them repair buffers.
* Repair from the clock tree on sees all three sign-off modes at SS and FF (``flow/top/modes.tcl``),
  so hold into the synchronizers in shift mode and the chain outputs in ``lanes_off`` are repaired
  like any functional path.
* Each scan chain ends on the flop nearest its scan output pin. Chain 35 used to end in the result
  unit, 465 ps too far from its pin for the half-period budget of ``lanes_off``.
* The stop before detailed routing allows misses within 2% of the period in every mode, and an ECO
  stage after routing repairs what is left on extracted parasitics (``flow/top/eco.tcl``).

Stages
------

==================  ========  =========  =========  =========  ===========================
Stage               SS setup  SS TNS     FF hold    Overflow   Note
==================  ========  =========  =========  =========  ===========================
Placement 14        +32.4     0          n/a        n/a        ideal clocks
Clock tree 8        -45.2     -330.9     +10.1      n/a        all modes; lanes_off -70.2
Global route 2      0.0       0          -10.0      0          hs_tdata window closed
Route 2, final      -1.3      -1.3       +5.1       0          flow's extraction
ECO 1, final        +8.5      0          +13.6      0          one round, 53 s
==================  ========  =========  =========  =========  ===========================

After global route the hidden-state inputs have no window left: setup at SS is exactly met and hold at
FF misses by 10 ps on 160 beat registers, because the repair stops adding hold buffers where they
would break setup. The beat registers stand next to their pins at the west end, but their clock comes
at the end of an 800 um trunk. At FF their leaf is 37 ps later than the mean arrival that the port
budget counts from, and at SS it is 20 ps earlier, so the 5% derates on both sides and the skew each
take from the window at both corners::

  hs_tdata[241] to u_hs_loader.beat[241], FF, min
   403.7 v input external delay (mean arrival, early)
   491.1   data arrival time (six hold buffers)
   484.7   clock network delay at the register (late)
   -10.0   slack (VIOLATED)

Detailed routing converged in eight passes (2,098 violations down to 0) with 554 mm of wire. The
flow's extraction then cleared the hold miss, and the ECO round took setup to +8.5 ps and hold to
+13.6 ps by the flow's extraction, adding 640 cells. The routed top has 31,097 cells besides taps and
fill, 8.4% of them SLVT.

Sign-off run 1
--------------

Sign-off run 1 was made on route 2 before the ECO stage and before the RTL changes of
``80167a8`` to ``677258f``. It was stopped in its rule-deck check after 2 h 20 min, so that the
ECO'd layout could be signed off in its place. What it showed::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 8 constant outputs not listed (res_tdata[63:56])
        fail unread_input: 29 unread inputs not listed (ahb_haddr[1:0], ahb_hsize, ...)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: lmh_dot_array.sv:336: Assertion failed in u_u_lane4.u_dot.slices_apart
  FAIL  crossings    2 of 5 items passed
        fail unlisted/func: 119 crossings with no [[crossing]] entry
  OPEN  slack        47 of 51 items passed
        fail setup/func/SS: -0.004917 ns, hs_tdata[243] to u_hs_loader.beat[243]; 7 endpoints
        fail hold/func/FF: -0.007128 ns, u_weight_spine.lane_data[1] to u_lane0/wt_data[1]; 4 endpoints

Lock, size, design, bench (16 of 16), equiv, coverage, rtl, placement, mutants, parasitics,
electrical, corners, LVS, power and grid passed. The shift-mode hold and the ``lanes_off`` chain
output of route 1 were gone.

Fixes that followed:

* The unread AHB inputs and the zero result bits are the interface's, and are listed with their
  reasons. The crossings are listed by scheme.
* The gate-level runs start the lanes from random state, and the lane clock can pass up to three edges
  before the top is in reset. The lanes' assertions therefore wait for four cycles of reset. No
  synthesized cell changed (lane sign-off 7).
* The ECO stage above, whose margins (8 ps setup, 12 ps hold) cover the gap between the flow's
  extraction and sign-off's. Between the worst figures of the two, that gap was 3.6 ps of setup at SS
  and 12.2 ps of hold at FF.

Flat timing
-----------

``make flat-timing`` on the ECO'd top and the routed lane passes every mode at FF and ``shift`` and
``lanes_off`` at SS (+1.6 ps), and fails ``func`` at SS::

  flat func SS: setup WNS -33.9 ps, TNS -6262.5 ps, hold WNS 29.6 ps, TNS 0.0 ps, FAIL
  flat func FF: setup WNS 139.2 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps, PASS

The worst paths are the hidden-state inputs again. Flat, the SDC's mean clock arrival takes in the
lanes' 45,216 registers, whose clock comes 27 ps after the top's own at SS, so every input budget
counts from a later point than at the top level, where the lanes are macros. Paths between the top
and the lanes pass with room (+152.6 ps setup into the lanes at SS, +87.8 ps hold, and +5.2 ps hold at
FF, as measured on route 2). The miss stands in the pending list.

What was not checked
--------------------

The rule deck and static IR of route 2 before the ECO were not reached. The flat timing reads the
flow's extraction of both levels, not sign-off's, and puts the 5% derate on the SRAMs where the lane's
own constraints put 10%.
