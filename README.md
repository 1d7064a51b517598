# Oskaloosa-LMH vocabulary head engine

Oskaloosa-LMH is the multi-token-prediction vocabulary head engine of an LLM serving accelerator, one
engine per HBM3E channel, in ASAP7 at 1.2 GHz. In every decode step it scores its 8,192 vocabulary rows
against four hidden states (one per prediction depth) with MXFP8 weights streamed from the channel, and
returns for each head the eight best tokens with their log-probabilities and the engine's log-sum-exp.
An always-on top (`lmh_top`) drives eight copies of one hardened lane partition (`lmh_lane`) on an
externally switched rail.

![The lane after placement](runs/lmh_lane_placed.png)

**Status.** The engine is not signed off as a whole. The RTL is frozen at commit `677258f`. The lane
(`lmh_lane`) gives SIGNOFF PASS in its own full sign-off run on that RTL (`runs/lane-signoff-3.rst`). The
top (`lmh_top`) with its eight lanes is routed, streamed to GDS and repaired by an ECO stage after
routing, and the layout that the committed flow builds (top route 5) has had a whole sign-off run (top
sign-off 3, `runs/top-signoff-3.rst`). Its misses are hold at FF on the hidden-state inputs by 4.5 ps,
where sign-off's parasitics and the flow's disagree by 24 ps, and the static drop of the switched rail
`VDD_LANE` and of `VSS`, 4.9% and 4.3% against the top's 1.8%. Every other check passed, and flat
timing of the top with all eight lanes is met in every mode and corner. The lane width `LANE_WEIGHTS`
is 4, the width whose cell count came nearest the specification's estimate (`runs/lane-width.rst`).
Figures below come from the runs named in `runs/README.rst`, each with its commit. Every known miss is
listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, core clock 833 ps | slack >= 0 | lane +20.7 ps; top +26.4 ps | lane sign-off 7; top sign-off 3 |
| Hold at SS and FF | slack >= 0 | lane +4.9 ps (FF); top -4.5 ps (FF, 114 hidden-state inputs) | lane sign-off 7; top sign-off 3 |
| Shift mode (10 ns) | slack >= 0 | lane +6.73 ns setup; top setup met, hold -4.5 ps on the hidden-state inputs | lane sign-off 7; top sign-off 3 |
| Flat timing, top with eight lanes | slack >= 0 | met in every mode and corner, func SS +4.7 ps setup, FF +9.1 ps hold | flat timing of top route 5 |
| SLVT share | at most 32% of cells | lane 2.7%, top 9.0% | lane route 4; top route 5 |
| Static IR at 1.25 x peak | at most 3% a rail (lane 0.6%, top 1.8% at peak) | lane 0.42%; top `VDD` 1.00%, `VDD_LANE` 4.91%, `VSS` 4.34% | lane sign-off 7; top sign-off 3 |
| Lane utilization at RTL freeze | 53% | 53.0% at synthesis, 58.4% routed | lane sign-off 7 |
| Channels between lanes | at most 12 um | 9.97 to 10.01 um | top route 5 |
| Hidden-state chain latency | at most 3 cycles | 2 | lane testbench, latency |
| Merge latency, by slot | at most 4 cycles | 4 | lane testbench, latency |
| Weight rate, sustained step | at least 99% of 8 x W | 100% | top testbench, workload |
| Lane power, sustained compute | (input to IR) | 51.5 mW, 33.9 mW of it in the SRAMs | lane sign-off 7 |
| Lane cells (estimate) | about 25,000 | 28,802 at synthesis, 33,523 routed | lane sign-off 7 |
| Top cells (estimate) | about 16,000 | 20,038 at synthesis, 31,061 routed (taps and fill aside) | top route 5 |
| Cells placed in all | about 216,000 | 299,245 routed (8 x 33,523 + 31,061) | as above |

The top's timing rests on the lane's Liberty written from the routed lane, and every SRAM figure on
the kit's typical-only SRAM Liberty, so those figures are estimates. The IR figures include the SRAM
Liberty's own clock power on top of the specification's SRAM power, so they are conservative.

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the lane
and then on the top, and runs every check of our own below; it takes several hours, mostly in the top's
sign-off run, and its failures are the next work. `make handoff` collects the hand-off views (GDS, LEF,
Liberty, netlists, SPEF, SDC and UPF) in `build/handoff/`.

## Checks of our own

The sign-off command judges each level. What it does not measure is checked by short scripts of the
project, each seen to fail on a bad input:

| Check | Command |
| --- | --- |
| Floorplan and scan targets of the placed lane (utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share) | `make lane-check` |
| Clock insertion and skew, SRAMs clocked no later than their drivers | `make test-clock-check`, `scripts/clock_tree.tcl` |
| No top control output unknown after reset, in four states | `make reset-sim` |
| Scan shift through every chain of the final netlists, `pwr_lane_req` held high, clamps closed on unpowered lanes | `make scan-sim` |
| Flat timing of the top with its eight lanes, every mode at SS and FF | `make flat-timing`, `make test-flat-timing` |
| Four-state power cycle on the final netlists: lanes corrupted while off, no top output unknown, the next step at H = 256 matching the model | `make power-cycle-sim` |
| Channels between lanes, the top's SLVT share, and the clamp structure (one clamp gate on every lane output that reaches the top, driven by the clamp enable, in the top's rows) | `make top-check` |
| The UPF against the top's netlist | `make upf-check` |
| IR maps of `VDD`, `VDD_LANE` and `VSS` from the sign-off runs' reports, the lanes' own drop added inside them | `make ir-maps` |
| Reference model against float64 | `python3 -m unittest discover -s model/tests -t model` |
