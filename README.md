# Larkspur-REN

Larkspur-REN is the integer and vector register rename and checkpoint unit
of a server core. In every cycle of the 800 MHz core clock it renames one
bundle of up to six operations: it reads two 32-entry map tables held in
flip-flops, resolves dependencies inside the bundle, takes new tags from two
384-tag free lists, records a rename history row and takes a checkpoint for
a branch. A redirect restores the maps, the free-list heads and the history
position from one of 64 checkpoints, from a shadow copy for the six youngest
and from the checkpoint store for older ones. The block is hardened flat in
ASAP7 as one level, `larkspur_ren`, with about 52,000 cells and eight SRAM
macros, and it is the first block through the team's Tcl and make flow.

![Placed block, 326 x 84 um](doc/images/3_place.png)

The picture shows run r05 after placement: the three checkpoint-store
macros under the map block in the centre, the two free-list macros beside
them and the three history macros at the east edge.

**Status: not signed off.** The flow runs through placement. Clock tree,
routing, GDS and the full sign-off run are the next work, and the RTL is
not frozen.

## Targets and results

The figures come from commit `6fbfdc2` (RTL and testbench as of
`cef1ecd`) and the runs named; runs/ holds their records. Figures that
rest on the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | bench `+test=workload` |
| Redirect to first rename | at most 5 cycles | 4 cycles worst (2 to 4 by case) | bench, all runs and random seeds 1 to 400 |
| Placed cells, without taps and fill | about 52,000 | 51,609 (`SHADOWS` = 6) | r05 |
| Starting utilization | 52% | 52.7% at floorplan, 53.3% placed | r05 |
| Outline | 4:1 | 326.16 x 84.24 um (3.9:1) | r05 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +82.2 ps placed, ideal clocks (estimate: SRAM timing is typical-only) | r05 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | not run | |
| SLVT share of cells | at most 25% | 0.2% placed | r05 |
| Global-route overflow before detailed routing | 0 | 5,658 (M2, M4, M6 over the store macros) | r05 |
| Static IR drop per rail | at most 2.5% | not run | |
| Per-layer RC before routing against extraction | within 10% | not run | |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not run | |
| RTL line and branch coverage | 90% | 100% (547 lines, 213 branches) | `make function` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `make function` |
| Outputs known after reset (four-state) | no X | no X on any output, seeds 1 to 6 | `make xcheck` |

## Closed and open

Closed: the specification, interface specification and review table; the
full RTL with `SHADOWS` set to 6; the reference model and the twelve-run
self-checking testbench, passing with full line and branch coverage; the
technology set-up, synthesis, constraints by mode (`func`, `shift`),
floorplan, power grid, placement with 16 scan chains, and placed timing met
at the slow corner; CI through global placement with sign-off's early run.

Open, each with its row in `signoff/pending`:

* Congestion. The placed block overflows a five-round global route by
  5,658 on the horizontal layers over the store macros (run r05, down from
  24,311 in r04 once the macro pin edges faced their logic), so detailed
  routing has not been started. Six shadow copies do not fit above the
  store macros (design review, row 15), and `SHADOWS` may have to return
  to a smaller setting.
* Clock trees, hold repair, routing, GDS and every sign-off check that
  needs them (gate-level simulation, equivalence, crossings, structure,
  slack in every mode and corner, power and IR drop, DRC and LVS).
* The project's own scripts: the SLVT share, utilization, scan shift
  simulation and clock-network cell checks run as make targets and pass on
  the placed block (the clock cells on the trial tree of run r06). The RC
  correlation and margin-loss scripts are written but have no routed run
  to judge.
* Clock tree: the first trial (run r06, on an older placement) had 341 ps
  of skew and needed 6,248 hold cells.
* The locked planned size is 104,000 cells, twice the requirements'
  52,000. The project holds itself to 52,000 (row `planned_cells`).
* Mutant 96 survives: it removes the reset of one restore select, which a
  core reset of the specified minimum length (2 cycles) cannot expose.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database. It took 9 minutes on 8 threads in a clean clone. Other targets are
`make synth`, `make floorplan`, `make place`, `make function`, `make xcheck`
and `make early`; `THREADS` sets the thread count (default 4). Stages rerun
when the content of their inputs changes. Build results go to `build/`.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, Tcl and the ASAP7 kit
with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, all as
installed on the machine image. `scripts/doc_images.sh`, which makes the
pictures under `doc/images/`, needs ImageMagick from Debian.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, stage scripts and the block's floorplan, grid, clock and margin files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project |
