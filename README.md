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

The picture shows the block of release 1.1 (run r34) after fill: the three
checkpoint-store macros in a row on the south side of the centre, the two
free-list macros side by side east of them, the three history macros at
the east edge, and the slot logic in fenced strips on both sides. The
placed block and the placer's congestion estimate of the same placement
are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: release 1.1 is signed off.** Run r34, one `make signoff
THREADS=8 RECORD=1` of commit `cb87610` from an empty build folder in a
clean clone beside the checkout, gave **SIGNOFF PASS larkspur_ren: 28
passed** (record written), and every one of the project's own checks
passed, the margin loss included. `signoff run --release` on the same
build, at commit `e073bed` (release 1.1), whose flow, constraints and RTL
equal `cb87610`'s, gave **SIGNOFF PASS larkspur_ren: 29 passed** (record 18 of 18). `make signoff` itself ended in a failure
on r34, because its summary rule did not read sign-off's verdict line with
its counts; `e073bed` corrects that rule and tests it.

## Targets and results

Every figure comes from run r34 (`make signoff THREADS=8 RECORD=1` of
commit `cb87610` in a clean clone with an empty build folder, 8 threads
pinned to eight cores), unless the row names another source. The clock
spread and the spare reach were measured on r34's build after the run, by
the scripts that `make clock-levels` and `make spare-reach` call. Figures
that rest on the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r34 sign-off bench |
| Redirect to first rename | at most 5 cycles | 4 cycles worst, for a shadow hit or a store restore (3 the most on the sign-off workload) | design specification, section 5.3; r34 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 54,651 placed and 598 spare and tie cells, 57,935 finished | r34 |
| Spare cells for metal-only changes | about 1% of the cells, near every register | 552 in 46 clusters (1.01%); reach not met: 355 of 5,907 registers and gates past 25 um, the worst 53.6 um, 95% within 27.1 um | r34 `spare_reach.tcl` |
| Starting utilization | 52% | 52.0% at floorplan, 71.0% of the core finished as check-utilization counts it | r34 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r34 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +46.3 ps, pass (estimate: SRAM timing is typical-only); +222.1 ps at TT, +296.3 ps at FF | r34 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +16.5, +9.8 and +5.0 ps, pass, in both modes | r34 |
| Clock-pin slew at the typical corner | at most 60 ps | 36.2 ps, pass | r34 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 24.8 ps at SS, 20.5 at TT, 18.4 at FF, pass (scan_clk in shift: 37.3 ps against 500 ps) | r34 |
| core_clk skew across its registers | about 50 ps at SS | 44.9 ps routed, 2nd to 98th percentile (25.8 ps at the clock tree; sign-off's skew figure 62.9 ps) | r34 `clock_levels.tcl` |
| ctl_clk mean against core_clk mean | within 10 ps | not met: 33.4 ps early at SS, 27.6 at TT, 24.3 at FF | r34 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 315.4 ps at SS (`place27435/A`), pass | r34 |
| SLVT share of cells | at most 25% | 0.6%, pass | r34 |
| Global-route overflow before detailed routing | 0 | 0 after the first route and 0 after the repair's second full route, pass | r34 |
| Detailed-route markers | 0 | 0 from the route stage (3,408 s, 14 rounds), 0 after both ECO passes, pass | r34 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r34 |
| Static IR drop per rail | at most 2.5% | 0.95% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r34 |
| Power, workload at TT | reported | 55.2 mW, 37.8 mW of it in the macros (estimate: SRAM power from Liberty and the stated figures) | r34 |
| Per-layer RC before routing against extraction | within 10% | C: -2.2% to +2.5% on M2 to M7, R: -0.3% to +1.3%, pass | r34 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | 28.9 ps at most (`u_map_vec.g_entry[22].entry_q[2]_reg/D`), pass (r31: 6 over, 80.0 ps) | r34 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r34 |
| RTL line and branch coverage | 90% | 100% and 100% | r34 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r34 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r34 `make xcheck` |
| `make signoff` from an empty build folder, 8 threads | about 5 hours | 2 hours 40 minutes, synthesis to the last own check | r34 |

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
check; CI through global placement with sign-off's early run, the ECO
second pass's decision test and the test of `make signoff`'s summary rule.
In the sign-off of run r34 every check passes: lock, size, design, bench,
coverage, mutants, equiv, rtl, structure, crossings, placement, macros,
grid, parasitics, corners, electrical, slack, lvs, power, routing,
exceptions, clocks, constrained, sdc, gatesim, ir, drc and goals, 28 in
all, with the spare cells in the block. Every own check passes on r34:
scan shift, the four-state check, SLVT share, utilization, clock cells,
wire RC and the margin loss. The margin loss, open since release 1.0, is
closed by sizing each hold delay cell for its own pin (design review, row
59).

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, with the figures of run r34. None of them fails a sign-off or own
check, and `signoff/pending` is empty:

* The `ctl_clk` registers are clocked 33.4 ps (SS), 27.6 ps (TT) and
  24.3 ps (FF) before the `core_clk` mean on r34's routed block, against
  the 10 ps of the skew budget (specification, section 8.4). Each
  `ctl_clk` trunk cell drives one load where its twin drives two. Port
  skew and every crossing path pass. Run r35 added one more BUFx24 at
  the `ctl_clk` root (commit `3c74650`, not on the release line): its
  registers came within 6.9 ps (SS), 5.7 ps (TT) and 4.9 ps (FF) of the
  `core_clk` mean, but that block's second global route ended with 66
  overflow and its margin loss failed (56 endpoints over 60 ps, the most
  93.3 ps, at the integer map's shadow copies), so the change is not in
  release 1.1 (run r35 record).
* The spare reach: with the clusters kept 4.32 um clear of the macros,
  355 of the 5,907 registers and clock gates lie past the 25 um of the
  specification (section 8.5), the worst 53.6 um, most of them in the
  integer map and free list at the store channel (design review, row 60).
* The global route reached 0 overflow in both routes on r34, where runs
  r31 to r33 ended the repair's second route with 69 to 106, most of it on
  M7 at the clock port nets (review row 54). The only change from r33 is
  16 scan-in delay cells at the clock tree, so r34's 0 is not counted as a
  fix of that cause. A global-route trial on r35's clock tree with the
  trunk rule taken off the two port nets alone reached 0 in both routes
  (r35: 66) at +40.3 ps after the repair (r35: +17.7 ps); it has not been
  run through the detailed route (run r35 record, section 4).
* The setup margins (70, 30 and 40 ps for placement, the clock tree and
  global route) cover r34's losses with room: by the rule of the
  specification, section 10.4 (the 90th percentile of the loss, rounded
  up to 10 ps), r34 would set 40, 0 and 30 ps. Lower margins were not run,
  so the flow keeps the ones that r34 was built with.
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows, as sign-off samples a
  die of this size.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).

**Release 1.1** is commit `e073bed`. Run r34 built it from commit
`cb87610`, whose flow, constraint and RTL files are those of `e073bed`;
the commits from `cb87610` to `e073bed` add only the corrected summary
rule of `make signoff`, its test, the empty pending list and documents.
It is **signed off**: SIGNOFF PASS with 28
checks, every own check passing, and `signoff run --release` passing with
29 checks on r34's build at `e073bed`. It differs from release 1.0 by the
spare-cell clusters, kept 4.32 um clear of the macros, the north clock
pins between two M7 straps, the setup margins of 70, 30 and 40 ps, delay
cells sized for their own pins, the scan-in ports repaired at the full
hold margin, and the ECO clean-up stage. Against 1.0 (run r29) it closes
3.8 ps more setup slack at SS, and its largest margin loss falls from 71.4
to 28.9 ps. It is rebuilt by `git checkout e073bed` and `make signoff
THREADS=8` in a clean clone with an empty build folder. The head's flow,
constraints and RTL equal `e073bed`'s; later commits add records and
documents only.

**Release 1.0** is the design and flow of commit `d269916`, as built and
recorded by run r29, and it is not signed off (SIGNOFF PASS with 28
checks, margin loss open). It is rebuilt by `git checkout d269916` and
`make signoff THREADS=8` in a clean clone with an empty build folder.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database, the decision test of the ECO stage's second pass
(`tests/cases/eco_pass_test.sh`) and the test of `make signoff`'s summary
rule (`tests/cases/verdict_test.sh`). It took 12.5 minutes with 8 threads on
eight cores in a clean clone with an empty HOME (commit `d7121db`, whose
files that CI uses equal the head's; 6 passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 2.5 to 4.5 hours, most of it in the global and
detailed routes, whose time depends on the placement and on what else
runs on the machine (run r29: 3 hours 46 minutes; run r31: 4 hours 7
minutes; run r34: 2 hours 40 minutes). `make signoff-verdict` judges the
summary of the last run again.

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
