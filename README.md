# Larkspur-REN

Larkspur-REN is the integer and vector register rename and checkpoint unit
of a server core. In every cycle of the 800 MHz core clock it renames one
bundle of up to six operations: it reads two 32-entry map tables held in
flip-flops, resolves dependencies inside the bundle, takes new tags from two
384-tag free lists, records a rename history row and takes a checkpoint for
a branch. A redirect restores the maps, the free-list heads and the history
position from one of 64 checkpoints, from a shadow copy for the four
youngest and from the checkpoint store for older ones. The block is
hardened flat in ASAP7 as one level, `larkspur_ren`, with about 52,000
cells and eight SRAM macros, and it is the first block through the team's
Tcl and make flow.

![Released block, 325 x 81 um](doc/images/final.png)

The picture shows the released block of run r29 after fill: the three
checkpoint-store macros in a row on the south side of the centre, the two
free-list macros side by side east of them, the three history macros at
the east edge, and the slot logic in fenced strips on both sides. The
placed block and the placer's congestion estimate of the same placement
are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: release 1.0 is not signed off.** Run r29, one `make signoff`
of commit `d269916` from an empty build folder in a clean clone beside the
checkout, gave **SIGNOFF PASS larkspur_ren: 28 passed** (lock included,
record written), and sign-off run again on r29's build from the checkout,
with the record compared, gave **SIGNOFF PASS larkspur_ren: 29 passed**.
Every own check passes but one: the setup loss from the
clock tree to the routed block (check_margin), with 8 endpoints over
60 ps. It stands in `signoff/pending`, so `make signoff` ends in a
failure and `signoff run --release` was not run.

## Targets and results

Every figure comes from run r29 (commit `d269916`, `make signoff
THREADS=8 RECORD=1` in a clean clone with an empty build folder, 8 threads
pinned to eight cores), unless the row names another source. Figures that
rest on the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r29 sign-off bench |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | r29 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 53,868 placed, 56,875 finished | r29 |
| Starting utilization | 52% | 52.0% at floorplan, 69.2% of the core finished as check-utilization counts it | r29 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r29 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +42.5 ps, pass (estimate: SRAM timing is typical-only); +223.5 ps at TT, +299.8 ps at FF | r29 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +15.9, +9.5 and +4.9 ps, pass | r29 |
| Clock-pin slew at the typical corner | at most 60 ps | 31.6 ps, pass | r29 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 20.6 ps at SS, 16.5 at TT, 15.6 at FF, pass (scan_clk in shift: 20.5 ps against 500 ps) | r29 |
| core_clk skew across its registers | about 50 ps at SS | 37.1 ps routed, 2nd to 98th percentile (29.2 ps at the clock tree; sign-off's skew figure 53.4 ps) | r29 `clock_levels.tcl` |
| ctl_clk mean against core_clk mean | within 10 ps | not met: 14.5 ps early at SS, 12.2 at TT, 11.2 at FF (r24: 25.4, 21.1, 18.8) | r29 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 313.0 ps at SS (`_66591_/A1`), pass | r29 |
| SLVT share of cells | at most 25% | 0.7%, pass | r29 |
| Global-route overflow before detailed routing | 0 | 0 after the first route, 0 after the repair's second full route, pass | r29 |
| Detailed-route markers | 0 | 0 at the route stage (6,462 s), 0 after the ECO's routes, no antenna net | r29 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r29 |
| Static IR drop per rail | at most 2.5% | 0.96% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r29 |
| Power, workload at TT | reported | 55.0 mW, 37.8 mW of it in the macros (estimate: SRAM power from Liberty and the stated figures) | r29 |
| Per-layer RC before routing against extraction | within 10% | C: -2.7% to +2.7% on M2 to M7, R: -0.3% to +1.3%, pass (r24: R +54.3% on M2) | r29 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 8 over 60 ps, the most 71.4 ps at `u_map_int.g_shadow[3].copy_q[236]_reg/D`, all at integer-map shadow copies of bits 236 and 254 (r24: 44 over, 100.4 ps) | r29 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r29 |
| RTL line and branch coverage | 90% | 100% and 100% | r29 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r29 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r29 `make xcheck` |
| `make signoff` from an empty build folder, 8 threads | about 5 hours | 3 hours 46 minutes, synthesis to the last own check | r29 |

## Closed and open

Closed: the specification, interface specification, integration notes,
correlation record and review table; the full RTL with `SHADOWS` at the
planned 4; the reference model and the twelve-run self-checking testbench,
passing with full line and branch coverage, which CI checks on every
landing; the technology set-up, synthesis, constraints by mode (`func`,
`shift`), floorplan with fenced slot logic, power grid, placement with 16
scan chains, the clock tree and hold repair, global routing with a full
second route after its repair, detailed routing, the ECO stage with its
second pass, fill and GDS, the hand-off views with their read-back check;
CI through global placement with sign-off's early run and the ECO second
pass's decision test. In the sign-off of run r29 every check passes:
lock, size, design, bench, coverage, mutants, equiv, rtl, structure,
crossings, placement, macros, grid, parasitics, corners, electrical,
slack, lvs, power, routing, exceptions, clocks, constrained, sdc, gatesim,
ir, drc and goals, 28 in all, and record, compared in the rerun from the
checkout (29). Of the
project's own checks, scan shift, the four-state check, SLVT share,
utilization, clock cells and the wire RC check pass on r29. The wire
resistance target and the start of the detailed route at 0 overflow are
met since run r29.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, with the figures of run r29. The first is an own check with its row
in `signoff/pending`, and it keeps release 1.0 from being signed off:

* Margin loss: 8 of the 1,000 worst endpoints lose more than 60 ps from
  the clock tree to the finished block, 66.4 to 71.4 ps, all at the
  integer map's shadow copies of bits 236 and 254, on paths from the
  integer free list's head (`head_column[3]` and `[5]`). These endpoints
  keep +120.3 to +126.9 ps of setup slack. Run r24 had 44 over
  60 ps, the most 100.4 ps, from the integer free list's head to the map
  through nets that detoured above the store row. The attempts were run
  r22 (free-list macros side by side), runs r25 and r26 (a critical-net
  share of 20% in the router), run r27 (no critical nets, lost in the
  stage's incremental route) and runs r28 and r29 (no critical nets, and
  a full second global route after the repair), each with its record.
* The `ctl_clk` registers are clocked 14.5 ps (SS), 12.2 ps (TT) and
  11.2 ps (FF) before the `core_clk` mean on the routed block, against
  the 10 ps of the specification's skew budget (section 8.4). Port skew
  and every crossing path pass.
* The setup margins were not set again from r29's losses. The
  specification, section 10.4, derives each margin from the measured loss
  at the 90th percentile, which on r29 is 70.0 ps from placement (margin
  80), 27.5 ps from the clock tree (margin 40) and 37.9 ps from the global
  route (margin 10, set at run r08). By that rule the global-route margin
  would be 40 ps. The flow was not changed after the release run.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows, as sign-off samples a
  die of this size.
* `signoff run --release` was not run; with the own check open it would
  not pass.

**Release 1.0** is the design and flow of commit `d269916`, as built and
recorded by run r29 from an empty build folder, and it is **not signed
off**: SIGNOFF PASS with 28 checks, and the margin-loss check above open.
The head's flow equals that commit's; later commits add records and
documents only.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database, and the decision test of the ECO stage's second pass
(`tests/cases/eco_pass_test.sh`). It took 10.1 minutes with 8 threads on
eight cores in a clean clone with an empty HOME (commit `4c0c86b`, whose
files that CI uses equal the head's; 5 passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 4 hours, most of it in the global and detailed
routes (run r29: 3 hours 46 minutes).

Other targets are `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
`eco`, `finish`, `views`, `function`, `xcheck`, `early` and the own checks
(`scan-shift`, `check-vt`, `check-utilization`, `check-clock-cells`,
`check-rc`, `check-margin`, with `CHECK_DB` naming the database), and the
analyses behind the documents: `correlation` (slack by stage and the
margins used), `integration-figures` (the integration notes' pins,
insertion delays and port slacks), `clock-levels` (the tree's spread by
level), `hold-margins` (hold slack at FF by stage) and `global-route-trial` (one global route of the clock-tree
database with other router settings, judged on its estimate). `THREADS`
sets the thread count (default 8, the count of every recorded run). Keep
it fixed: it is part of every stage's content stamp, so another count
rebuilds from synthesis. Stages rerun when the content of their inputs
changes. Build results go to `build/`.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Tcl and the
ASAP7 kit with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, all
as installed on the machine image. `scripts/doc_images.sh`, which makes the
pictures under `doc/images/`, needs ImageMagick from Debian.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, correlation record, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, stage scripts and the block's floorplan, grid, clock and margin files |
| `scripts/` | the project's own checks, the analyses behind the documents, the cut-line demand count and the IR drop picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project |
