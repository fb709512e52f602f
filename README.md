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

![Release 1.1 block, 325 x 81 um](doc/images/final.png)

The picture shows the block of release 1.1 (run r31) after fill: the three
checkpoint-store macros in a row on the south side of the centre, the two
free-list macros side by side east of them, the three history macros at
the east edge, and the slot logic in fenced strips on both sides. The
placed block and the placer's congestion estimate of the same placement
are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: release 1.1 is not signed off.** Run r31, one `make signoff
THREADS=8 RECORD=1` of commit `910cd1d` from an empty build folder in a
clean clone beside the checkout, gave SIGNOFF FAIL with 27 passed, on one
M3 spacing marker that the detailed route left and the ECO kept. Commit
`ec1d04b` adds a stage that routes the nets at such markers again, and the
same command on r31's build at that commit, which reran the stages from
that one on, gave **SIGNOFF PASS larkspur_ren: 28 passed** (lock
included, record written). Of the project's own checks, the setup loss
from the clock tree to the routed block (check_margin) fails, with 6
endpoints over 60 ps, so `make signoff` ends in a failure.
`signoff run --release` on the same build then gave **SIGNOFF PASS
larkspur_ren: 29 passed** (record 18 of 18). The release bars judge
sign-off's own checks; the margin loss is a check of the project's.

## Targets and results

Every figure comes from run r31 (`make signoff THREADS=8 RECORD=1` of
commit `910cd1d` in a clean clone with an empty build folder, 8 threads
pinned to eight cores, then the same command on its build at `ec1d04b`),
unless the row names another source. The clock
figures of the finished block were measured on r31's build after the run,
by the scripts that `make integration-figures` and `make clock-levels`
call. Figures that rest on the typical-only SRAM
models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r31 sign-off bench |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | r31 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 53,862 placed and 585 spare and tie cells, 56,955 finished | r31 |
| Spare cells for metal-only changes | about 1% of the cells, near every register | 540 in 45 clusters (1.01%), every register within 21.6 um | r31 |
| Starting utilization | 52% | 52.0% at floorplan, 69.5% of the core finished as check-utilization counts it | r31 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r31 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +24.0 ps, pass (estimate: SRAM timing is typical-only); +216.0 ps at TT, +280.5 ps at FF | r31 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.5, +9.9 and +5.0 ps, pass | r31 |
| Clock-pin slew at the typical corner | at most 60 ps | 34.2 ps, pass | r31 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 25.7 ps at SS, 21.3 at TT, 19.0 at FF, pass (scan_clk in shift: 25.8 ps against 500 ps) | r31 |
| core_clk skew across its registers | about 50 ps at SS | 49.3 ps routed, 2nd to 98th percentile (29.1 ps at the clock tree; sign-off's skew figure 59.1 ps) | r31 `clock_levels.tcl` |
| ctl_clk mean against core_clk mean | within 10 ps | not met: 24.1 ps early at SS, 20.2 at TT, 18.1 at FF (r29: 14.5, 12.2, 11.2) | r31 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 315.6 ps at SS (`place26727/A`), pass | r31 |
| SLVT share of cells | at most 25% | 0.5%, pass | r31 |
| Global-route overflow before detailed routing | 0 | not met: 0 after the first route, 69 after the repair's second full route, 66 of it on M7 at the clock port nets (r29: 0 and 0) | r31 |
| Detailed-route markers | 0 | 0 after the ECO clean-up, pass: the route stage (5,489 s, 33 rounds) left 1 M3 spacing marker, kept through both ECO passes, and the clean-up routed 83 nets again in 1,794 s | r31 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r31 |
| Static IR drop per rail | at most 2.5% | 0.96% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r31 |
| Power, workload at TT | reported | 55.1 mW, 37.8 mW of it in the macros (estimate: SRAM power from Liberty and the stated figures) | r31 |
| Per-layer RC before routing against extraction | within 10% | C: -4.1% to +2.7% on M2 to M7, R: -0.3% to +1.3%, pass | r31 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 6 over 60 ps, the most 80.0 ps at `u_map_vec.g_shadow[0].copy_q[36]_reg/D` (r29: 8 over, 71.4 ps) | r31 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r31 |
| RTL line and branch coverage | 90% | 100% and 100% | r31 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r31 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r31 `make xcheck` |
| `make signoff` from an empty build folder, 8 threads | about 5 hours | 4 hours 7 minutes, synthesis to the last own check, and 56 minutes for the rerun from the ECO clean-up | r31 |

## Closed and open

Closed: the specification, interface specification, integration notes,
correlation record and review table; the full RTL with `SHADOWS` at the
planned 4; the reference model and the twelve-run self-checking testbench,
passing with full line and branch coverage, which CI checks on every
landing; the technology set-up, synthesis, constraints by mode (`func`,
`shift`), floorplan with fenced slot logic, power grid, placement with 16
scan chains and the spare-cell clusters, the clock tree and hold repair,
global routing with a full second route after its repair, detailed
routing, the ECO stage with its second pass and the clean-up of the
markers that it leaves, fill and GDS, the hand-off views with their read-back
check; CI through global placement with sign-off's early run and the ECO
second pass's decision test. In the sign-off of run r31 at `ec1d04b` every check passes: lock, size,
design, bench, coverage, mutants, equiv, rtl, structure, crossings,
placement, macros, grid, parasitics, corners, electrical, slack, lvs,
power, routing, exceptions, clocks, constrained, sdc, gatesim, ir, drc
and goals, 28 in all, with the spare cells in the block. Of the project's own checks,
scan shift, the four-state check, SLVT share, utilization, clock cells and
the wire RC check pass on r31. The setup margins follow the
specification's rule from r29's losses (section 10.4), and the spare cells
are in the block.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, with the figures of run r31. The first is an own check with its
row in `signoff/pending`, and it keeps release 1.1 from being signed off:

* Margin loss: 6 of the 1,000 worst endpoints lose more than 60 ps from
  the clock tree to the finished block, 63.1 to 80.0 ps: the four vector
  map shadow copies of bit 36, the integer map's entry 10 bit 3 and
  store0's write pin 47 (r29: 8, the most 71.4 ps). The attempts were run
  r22 (free-list macros side by side), runs r25 and r26 (a critical-net
  share of 20% in the router), run r27 (no critical nets), runs r28 and
  r29 (a full second global route after the repair) and run r30 (five
  floorplans with the integer free list beside its map, none better than
  r29's), each with its record.
* Global-route overflow: the repair's second full route ends with 69
  overflow, 66 of it on M7, where the two clock port nets, each with the
  trunk rule, share one routing column from the north pins down to their
  root cells (review row 54). The same first route without the rule
  reaches 0; moving the pins off an M7 strap did not part the nets.
* The spare clusters that stand within 5.4 um of a macro (13 of 45) crowd
  the pin channels and the band north of the store row, and r31's global
  route read -27.5 ps against r29's +46.9 ps. A trial with the clusters
  4.32 um clear of the macros (commit `50d81f7`) routed to 0 markers in
  4,277 s at +44.3 ps, but stretched the worst register reach to 53.6 um
  (run r31 record, section 3). It is not in the flow.
* The `ctl_clk` registers are clocked 24.1 ps (SS), 20.2 ps (TT) and
  18.1 ps (FF) before the `core_clk` mean on r31's routed block (r29:
  14.5, 12.2 and 11.2 ps; 11.1 ps at r31's clock tree), against the 10 ps
  of the skew budget. Each `ctl_clk` trunk cell drives one load where its
  twin drives two (specification, section 8.4). Port skew and every
  crossing path pass.
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows, as sign-off samples a
  die of this size.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).

**Release 1.1** is the design and flow of commit `ec1d04b`, as built by
run r31: `make signoff` of `910cd1d` from an empty build folder, and the
same command on that build at `ec1d04b`, which differs only by the ECO
clean-up stage, so that make reran the stages from it on. From an empty
build folder `ec1d04b` runs the same stages in one command. It is **not
signed off**: SIGNOFF PASS with 28 checks, and the margin-loss check open.
It differs from release 1.0 by the spare-cell clusters, the setup margins
of 70, 30 and 40 ps, the ECO clean-up stage and the logged `ctl_clk`
misses; it routes with 69 global-route overflow where 1.0 had none, and
closes 18.5 ps less setup slack. The head's flow equals `ec1d04b`; later
commits add records and documents only.

**Release 1.0** is the design and flow of commit `d269916`, as built and
recorded by run r29, and it is not signed off either (SIGNOFF PASS with
28 checks, margin loss open). It is rebuilt by `git checkout d269916`
and `make signoff THREADS=8` in a clean clone with an empty build folder.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database, and the decision test of the ECO stage's second pass
(`tests/cases/eco_pass_test.sh`). It took 9.1 minutes with 8 threads on
eight cores in a clean clone with an empty HOME (commit `a11d969`, whose
files that CI uses equal the head's; 5 passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 4 to 4.5 hours, most of it in the global and
detailed routes (run r29: 3 hours 46 minutes; run r31: 4 hours 7 minutes).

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
