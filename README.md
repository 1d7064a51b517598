# Oskaloosa-LMH vocabulary head engine

Oskaloosa-LMH is the multi-token-prediction vocabulary head engine of an LLM serving accelerator, one
engine per HBM3E channel, in ASAP7 at 1.2 GHz. In every decode step it scores its 8,192 vocabulary rows
against four hidden states (one per prediction depth) with MXFP8 weights streamed from the channel, and
returns for each head the eight best tokens with their log-probabilities and the engine's log-sum-exp.
An always-on top (`lmh_top`) drives eight copies of one hardened lane partition (`lmh_lane`) on an
externally switched rail.

![The lane after placement](runs/lmh_lane_placed.png)

**Status.** The engine is not signed off as a whole. The lane (`lmh_lane`) is routed, streamed to
GDS and gives SIGNOFF PASS in its own full sign-off run (`runs/lane-signoff-2.rst`). The top
(`lmh_top`) with its eight lanes is placed, has its clock tree and is routed with no overflow and no
router violations, but misses setup at SS by 17 ps on the hidden-state inputs and has hold and setup
misses in the shift and `lanes_off` modes that its flow does not yet repair (`runs/top-route-1.rst`);
its GDS, deck checks, IR and full sign-off run have not been made. The lane width `LANE_WEIGHTS` is 4,
the width whose cell count came nearest the specification's estimate (`runs/lane-width.rst`). The RTL is
not frozen. Figures below come from the runs named in `runs/README.rst`: the lane's sign-off run 5 on
the design of commit `9522bee`, the top's route 1 on commit `18704f2` (the top's constraints changed
after it, in `3626ea9`). Known misses are listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, core clock 833 ps | slack >= 0 | lane +18.8 ps; top -17.3 ps (routed, func) | lane sign-off 5; top route 1 |
| Hold at SS and FF | slack >= 0 | lane +4.7 ps (FF); top +8.7 ps (func, FF), shift misses by 78 ps | lane sign-off 5; top route 1 |
| Shift mode (10 ns) | slack >= 0 | lane +6.73 ns setup, +4.7 ps hold | lane sign-off 5 |
| SLVT share | at most 32% of cells | lane 2.3% (routed), top 9.8% (placed) | lane route 3; top placement 12 |
| Static IR at 1.25 x peak | at most 3% a rail (lane 0.6%, top 1.8% at peak) | lane 0.38% at peak; top not run | lane sign-off 5 |
| Lane utilization at RTL freeze | 53% | 53.0% at synthesis, 58.5% routed; RTL not frozen | lane synthesis 2 |
| Channels between lanes | at most 12 um | 10 um | top placement 12 |
| Hidden-state chain latency | at most 3 cycles | 2 | lane testbench, latency |
| Merge latency, by slot | at most 4 cycles | 4 | lane testbench, latency |
| Weight rate, sustained step | at least 99% of 8 x W | 100% | top testbench, workload |
| Lane power, sustained compute | (input to IR) | 51.5 mW, 33.9 mW of it in the SRAMs | lane sign-off 5 |
| Lane cells (estimate) | about 25,000 | 28,807 at synthesis, 33,461 routed | lane synthesis 2; lane route 3 |
| Top cells (estimate) | about 16,000 | 20,038 at synthesis, 27,094 placed, 37,606 routed | top placement 12; top route 1 |
| Cells placed in all | about 216,000 | about 305,000 routed (8 x 33,461 + 37,606) | as above |

The top's timing rests on the lane's Liberty written from the routed lane, and every SRAM figure on
the kit's typical-only SRAM Liberty, so those figures are estimates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, review table, integration notes |
| `model/` | bit-exact Python reference model and its tests; `model/gen_cases.py` writes `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and lane testbenches, the project's SRAM simulation models |
| `tests/` | generated vectors (`tests/cases/`) and unit testbenches of the arithmetic (`tests/unit/`) |
| `constraints/` | one SDC per level and mode |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement and later stages, as hooks of OpenROAD-flow-scripts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make test

It needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, and the
machine's `signoff` command, which is the project's sign-off and is a tool the project needs. Stages of
each level are separate make targets (`lane-synth`, `lane-place`, `top-place` and so on) that restart
from their saved databases. `build/` is a work folder and is never committed.

## Checks of our own

The sign-off command judges each level. What it does not measure is checked by short scripts of the
project, each seen to fail on a bad input:

| Check | Command |
| --- | --- |
| Floorplan and scan targets of the placed lane (utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share) | `make lane-check` |
| Clock insertion and skew, SRAMs clocked no later than their drivers | `make test-clock-check`, `scripts/clock_tree.tcl` |
| No top control output unknown after reset, in four states | `make reset-sim` |
| Scan shift through every chain, `pwr_lane_req` held high, clamps closed on unpowered lanes | `make scan-sim` |
| Reference model against float64 | `python3 -m unittest discover -s model/tests -t model` |

Not written yet: flat timing of the top with all eight lanes, the four-state power-cycle simulation on
the final netlists, the UPF and the IR maps of both rails.
