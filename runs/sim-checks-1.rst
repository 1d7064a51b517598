Reset and scan shift simulations
================================

Two checks of our own were added: ``make reset-sim`` runs the top's RTL through reset in four states,
and ``make scan-sim`` shifts patterns through the scan chains of the layout netlists. Both ran on 2
threads and took 15 s together. Each target also runs broken copies made in its build folder, and a
target passes only when every broken copy fails for the expected reason.

Reset
-----

Both resets are held for 40 fabric cycles with both clocks running, released, and then asserted once
more for the minimum 16 cycles (Engine interface, Resets at the ports). Every other input is idle, with
``ahb_hready`` high. From the eighth fabric cycle of each reset on, the eight control outputs are
sampled on every falling edge of both clocks. All 1,272 samples were known.

The broken copy has the reset of the interrupt register removed. It is caught in reset::

  UNKNOWN irq at 15.012 ns (core clock)
  reset-sim: 1272 samples of 8 control outputs, 119 unknown

Our first broken copy removed the reset of the regulator request instead, and it passed. While the
synchronized reset is still unknown at the first edges, an ``if (!rst_n)`` takes its ``else`` branch,
which loads the request from the next state, and the sequencer's ``case`` on an unknown state falls to
its default. RTL in four states is optimistic here, so a missing reset is found only where nothing
else gives the register a value during reset. The gate-level netlist would show more.

The lanes' frame assertions fire at the first clock edge, while their reset is still unknown (72
failures at 417 ps). The testbench turns assertions off in the design until the power-on reset has
had 8 fabric cycles, and on again after that. None fired later.

Scan shift
----------

The chains are traced in the netlists from each ``scan_out`` bit back to its ``scan_in`` bit, through
buffers, inverters, the lane clamps and, at the top, the lane instances. Each SDFH counts one flop and
one inversion, because the cell has only QN. The trace must meet every scan flop of the netlist exactly
once. The testbench then shifts random bits at 10 ns and compares each output bit with the input bit
of the chain's length earlier, inverted for an odd number of inversions.

=============================  ======  ==========================  =============  ============
Netlist                        Chains  Flops a chain               Inverting      Result
=============================  ======  ==========================  =============  ============
routed lane                    0-3     1,411, 1,412, 1,412, 1,412  chain 0        pass
placed top, own chains         32-36   1,356, 1,366, 1,355,        34 and 36      pass
                                       1,356, 225
placed top with routed lanes   0-36    lane chains as above        see below      pass
=============================  ======  ==========================  =============  ============

The top run follows the scan procedure of the integration notes. The lanes are replaced by a model
that drives every output unknown, and ``pwr_lane_good`` is low when ``scan_mode`` rises. The top's
own chains are shifted once with the lanes unpowered and once after power-good. The lane chains'
``scan_out`` bits were read every 0.5 ns while the clamps had to be closed (31,940 samples, all 0), and
``pwr_lane_req`` at every clock edge and change in scan mode (6,344 samples, all 1). After both resets
are asserted and ``scan_mode`` falls, the clamps close again and the request falls. The run with the
routed lanes inside repeats this and also checks the 32 lane chains through the top's pins. There
chain 4L (chain 0 of lane L) inverts, and so do chains 34 and 36.

Three broken copies were run, and each failed as it must:

* A lane flop taken out of chain 1 (its successor's SI moved to its own SI)::

    ERROR at 14180.0 ns: lane: chain 1 gave 0 at shift 1413, expected 1
    lane: chain 1, 1412 flops, 200 bits compared, 94 wrong

* ``scan_mode`` taken off the gate that drives ``pwr_lane_req``::

    ERROR at 310.0 ns: pwr_lane_req is 0 in scan mode

* The clamp of ``scan_out[0]`` held open::

    ERROR at 295.5 ns: clamped lane scan outputs read 0000000X

Not checked
-----------

The simulations have no delays, so shift timing and hold are not covered. The top netlist is the
placed one, with no clock tree yet, and the lane netlist the routed one. Capture in scan mode is not
simulated. Of the clamped lane outputs, only the chains reach the top's pins. The merge, final and
non-finite signals go into the top's registers and are not checked here.
