# Oskaloosa-LMH vocabulary head engine

Oskaloosa-LMH is the multi-token-prediction vocabulary head engine of an LLM serving accelerator, one
engine per HBM3E channel, in ASAP7 at 1.2 GHz. In every decode step it scores its 8,192 vocabulary rows
against four hidden states (one per prediction depth) with MXFP8 weights streamed from the channel, and
returns for each head the eight best tokens with their log-probabilities and the engine's log-sum-exp.
An always-on top (`lmh_top`) drives eight copies of one hardened lane partition (`lmh_lane`) on an
externally switched rail.

![The lane after placement](runs/lmh_lane_placed.png)

**Status.** The design is not signed off. Both levels are synthesized at full size and placed at
833 ps; the lane is also routed, streamed to GDS and has had full sign-off runs, in which every timing,
layout and deck check passes and coverage, the routed-netlist simulation, power and IR stay open (see
`signoff/pending`). The top is placed but has no clock tree, routing or sign-off run yet. The lane
width `LANE_WEIGHTS` is 4, the width whose cell count came nearest the specification's estimate (see
`runs/lane-width.rst`). Figures below come from the runs named in `runs/README.rst`, at commit
`a10b697` and the commits just before it.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, core clock 833 ps | slack >= 0 | lane +18.8 ps routed; top +12.1 ps placed (ideal clock) | lane route 3; top placement 12 |
| Hold at SS and FF | slack >= 0 | lane +4.7 ps (FF); top not run | lane route 3 |
| Shift mode (10 ns) | slack >= 0 | lane +6.73 ns setup, +4.7 ps hold; top not run | lane route 3 |
| SLVT share | at most 32% of cells | lane 2.3% (routed), top 9.8% (placed) | lane route 3; top placement 12 |
| Static IR at 1.25 x peak | at most 3% a rail (lane 0.6%, top 1.8% at peak) | not measured by sign-off; lane estimate 0.45% on VDD | lane route 3 (estimate) |
| Lane utilization at RTL freeze | 53% | 53.0% at synthesis, 58.5% routed; RTL not frozen | lane synthesis 2 |
| Channels between lanes | at most 12 um | 10 um | top placement 12 |
| Hidden-state chain latency | at most 3 cycles | 2 | lane bench, latency |
| Merge latency, by slot | at most 4 cycles | 4 | lane bench, latency |
| Weight rate, sustained step | at least 99% of 8 x W | 100% | top bench, workload |
| Lane cells (estimate) | about 25,000 | 28,807 at synthesis, 33,461 routed | lane synthesis 2; lane route 3 |
| Top cells (estimate) | about 16,000 | 20,038 at synthesis, 27,094 placed | top placement 12 |
| Cells placed in all | about 216,000 | about 295,000 (8 x 33,461 + 27,094) | as above |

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
