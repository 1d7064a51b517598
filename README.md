# Oskaloosa-LMH vocabulary head engine

Oskaloosa-LMH is the multi-token-prediction vocabulary head engine of an LLM serving accelerator, one
engine per HBM3E channel, in ASAP7 at 1.2 GHz. In every decode step it scores its 8,192 vocabulary rows
against four hidden states (one per prediction depth) with MXFP8 weights streamed from the channel, and
returns for each head the eight best tokens with their log-probabilities and the engine's log-sum-exp.
An always-on top (`lmh_top`) drives eight copies of one hardened lane partition (`lmh_lane`) on an
externally switched rail.

![The routed top, route 9c of releases 1.1 to 1.4: eight lanes in a row and the band of the top's own rows above them](runs/lmh_top_route9c.png)

**Release 1.4** is commit `7742208`, built and judged by one `make signoff` from a clean checkout in
1 h 51 min (`runs/release-1.4.rst`). Its layout is that of releases 1.1 (`abada84`) to 1.3
(`8568724`), with the RTL's changes since release 1.2 made by the top's final stage as an ECO: the
power sequencer's (`runs/sequencer-eco.rst`), and the lanes' clamps reading the sequencer's
synchronized power-good and ERROR.CONFIG with BUSY (`runs/power-good-eco.rst`); the picture, drawn
from release 1.1, shows it at this scale. Releases 1.0 to 1.3 (`runs/release-1.0.rst` to
`runs/release-1.3.rst`) are superseded. An earlier release run, of `6fa63bf`, failed the top's clock
checks (`runs/release-run-6fa63bf.rst`), which the ECO's clock edits of top route 9c mend.

**Status.** The engine is not signed off. Both levels give SIGNOFF PASS in the release run: the lane
(`lmh_lane`, lane sign-off 15) and the top with its eight lanes (`lmh_top`, top sign-off 10, every one
of its checks from DRC and LVS to slack, clocks, IR and the frozen layout). Every project check of
`make signoff` passed in that run but flat timing of the top with its eight lanes, which misses the
functional setup at SS by 18.7 ps after five attempts. The power-cycle simulation, which cuts three
power-ups short, passes on the release's netlists. The RTL was frozen at commit `677258f` and has
changed twice since: in the power sequencer (`910ab76`), for the power-cycle simulation's miss, and in
the weight spine and register block (`12f169b`), for a power-good pulse that hung a step and a START
that set one error bit of two. The lane width `LANE_WEIGHTS` is 4 (`runs/lane-width.rst`). Figures
below come from the runs named in `runs/README.rst`, each with its commit. `signoff/pending` lists the
one project check that misses, flat timing, with its figure; no check of the sign-off command misses.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, core clock 833 ps | slack >= 0 | lane +24.4 ps; top +34.4 ps | lane sign-off 15; top sign-off 10 |
| Hold at SS, TT and FF | slack >= 0 | lane +8.7 ps (FF); top +4.45 ps (FF) | lane sign-off 15; top sign-off 10 |
| Shift mode (10 ns) | slack >= 0 | lane +6.72 ns setup; top +628.5 ps setup, hold as above | lane sign-off 15; top sign-off 10 |
| Clock arrival of port registers | within 5% of the period of the mean | top, core clock: 38.5 ps at most (SS), against 41.65 ps | top sign-off 10 |
| Flat timing, top with eight lanes | slack >= 0 | **missed**: func SS setup -18.7 ps (-3,401 ps in all) (`w_data`, `hs_tdata`); every other mode and corner met | release run |
| SLVT share | at most 32% of cells | lane 2.8%, top 11.2% | lane route 5; release run (`make top-check`) |
| Static IR at 1.25 x peak | at most 3% a rail (lane 0.6%, top 1.8% at peak) | lane 0.34%; top `VDD` 0.81%, `VDD_LANE` 1.18%, `VSS` 1.05% (route 5's grid: 1.00%, 4.91%, 4.34%) | lane sign-off 15; top sign-off 10; top sign-off 3 |
| Static drop maps | (deliverable) | `runs/ir_lmh_top_VDD_LANE.png`, `runs/ir_lmh_top_VSS.png`, `runs/ir_lmh_top_VDD.png`, `runs/ir_lmh_lane_VDD.png`, `runs/ir_lmh_lane_VSS.png`: worst lane cell of `VDD_LANE` 10.6 mV (1.52%) with both levels added, against 2.4% | `make ir-maps` in the release run |
| Isolation: cells before a clamp or between two lanes | none | 0 and 0 (route 5: 352 and 198) | release run (`make top-check`) |
| Lane utilization at RTL freeze | 53% | 53.0% at synthesis, 58.5% routed | lane sign-off 15 |
| Channels between lanes | at most 12 um | 9.97 to 10.01 um | release run (`make top-check`) |
| Hidden-state chain latency | at most 3 cycles | 2 | lane testbench, latency |
| Merge latency, by slot | at most 4 cycles | 4 | lane testbench, latency |
| Weight rate, sustained step | at least 99% of 8 x W | 100% | top testbench, workload |
| Lane power, sustained compute | (input to IR) | 51.6 mW, 33.9 mW of it in the SRAMs | lane sign-off 15 (SRAM share: lane sign-off 7) |
| Lane cells | about 25,000 (estimate); plan 29,000 at synthesis, 34,000 routed | 28,802 at synthesis, 33,229 routed | lane sign-off 15 |
| Top cells | about 16,000 (estimate); plan 20,500 at synthesis, 32,000 routed | 20,289 at synthesis of the layout's base (20,245 for the RTL), 34,415 routed, **2,415 over the plan** (taps and fill aside) | top sign-off 10 |
| Cells placed in all | about 216,000 (estimate); plan 252,500 and 304,000 | 250,705 at synthesis, 300,247 routed (8 x 33,229 + 34,415) | as above |

The plan is the specification's (Budgets, Size), set beside the requirements' estimates; the record
of the cells that layout adds is `runs/top-cell-growth.rst`, and `runs/top-route-9.rst` gives the hold
cells that the corner budgets added. Commits: the release run (lane sign-off 15, top sign-off 10, flat
timing and our own checks) on `7742208`, lane sign-off 7 on `677258f`, top sign-off 3 on `20a5db4`.

The top's timing rests on the lane's Liberty written from the routed lane, and every SRAM figure on
the kit's typical-only SRAM Liberty, so those figures are estimates. The lane's Liberty agrees with the
routed lane's own timing within 0.75 ps on every arc at SS, TT and FF (`make lane-model-check`). The IR
figures include the SRAM Liberty's own clock power on top of the specification's SRAM power, so they
are conservative.

## What is signed off and what is open

Signed off, by the sign-off command in the release run on `7742208` (`runs/release-1.4.rst`): the lane
(`lmh_lane`, lane sign-off 15, SIGNOFF PASS) and the top with its eight lanes (`lmh_top`, top sign-off
10, SIGNOFF PASS, 29 checks passed). Every project check of that run passed but flat timing. The engine
is not signed off, because these items are open:

* Flat timing of the top with its eight lanes misses the functional setup at SS by 18.7 ps (-3,401 ps
  in all) on the weight and hidden-state inputs; every other mode and corner meets it. Flat timing
  counts the port budgets from the mean clock arrival of all registers, and the lanes' registers are
  clocked 54.3 ps (SS) and 43.3 ps (FF) after the top's. Four attempts at the lanes' clock
  (`runs/top-route-8.rst`) and a fifth at the budgets (`runs/top-route-9.rst`) missed; the lanes at the
  row's ends cannot be clocked earlier.
* The top's routed cell count is 2,415 over the plan (34,415 against 32,000): the corner budgets
  that top sign-off's hold needed added 1,973 hold cells on route 9b (`runs/top-route-9.rst`), and the
  ECO of the RTL's changes 16 gates, less the 8 flops that it removes (`runs/sequencer-eco.rst`,
  `runs/power-good-eco.rst`).
* Mutants that the testbenches do not catch: lane 95 is proved equivalent from reset, lane 14 under
  the interface's step order, and lane 102 and top 109 under its frame and start rules (`make
  mutant-proofs`, `runs/mutant-proofs.rst`). Lane 102 and top 109 change an output only after inputs
  that those rules exclude, for which the specification defines no result. Top 109 survived the top's
  sign-off runs up to release 1.3; in release 1.4's all 30 of the top's mutants were caught.
* The top's abstract (LEF) and the hand-off parasitics have no check of their own.
* Weaknesses found: the top's ECO runs with no dont-use list, so its repair placed 2,575 HB delay cells
  that the list bars elsewhere (trials with the list set are in `runs/top-route-9.rst`); `pwr_lane_req`
  is undefined from `VDD` power-on until a core reset. The IR maps' check ties the voltage report to its
  run only by the order in which the files were written, since the solver's log prints no figure that
  the voltage report holds (`runs/release-1.2.rst`).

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
from their saved databases. The top's layout starts from `make top-base`, a synthesis with four
modules as release 1.2 has them (`flow/top/base/README.rst`), and its final stage makes the RTL's later
changes as an ECO; `make top-synth` synthesizes the RTL itself, which sign-off's equivalence compares
with. `build/` is a work folder and is never committed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on the lane
and on the top, and runs every check of our own below; it takes several hours, mostly in the top's
sign-off run, and its failures are the next work. Parts that share no files run side by side (the lane's
sign-off beside the top's layout, our checks beside the top's sign-off run); each part's log is in
`build/signoff-parts/`, and its last lines are printed as it ends. `make handoff` collects the hand-off views (GDS, LEF,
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
| Four-state power cycle on the final netlists: lanes corrupted while off, no top output unknown, the next step at H = 256 matching the model, and three power-ups cut short (POWER_DOWN before and after `pwr_lane_good` rises, `pwr_lane_good` lost) with every clamp closed in every cycle and the full off time before the next step (`runs/sim-checks-2.rst`) | `make power-cycle-sim` |
| Channels between lanes, the top's SLVT share, and the clamp structure (one clamp gate on every lane output that reaches the top, driven by the clamp enable, in the top's rows, with no top cell before it or on a net from lane to lane) | `make top-check` |
| The UPF against the top's netlist | `make upf-check` |
| IR maps of `VDD`, `VDD_LANE` and `VSS` from the sign-off runs' reports, the lanes' own drop added inside them (runs/ir_lmh_top_*.png) | `make ir-maps` |
| Static drop of `VDD_LANE` and `VSS` on the top's floorplan grid, fed at the bumps, with and without the lane pins' resistance | `make top-ir-split` |
| The lane's Liberty against the routed lane's own timing at each corner, every arc within 3 ps | `make lane-model-check` |
| Cells that layout adds at each stage, by kind | `make top-cell-growth`, `make lane-cell-growth` |
| Surviving mutants of the lane proved equivalent to the RTL by k-induction (lane 95 from reset, lane 14, lane 102 and top 109 under the interface's rules), and control mutants that the same settings must show different | `make mutant-proofs` |
| Reference model against float64 | `python3 -m unittest discover -s model/tests -t model` |
