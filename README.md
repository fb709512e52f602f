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

![Run r40 block, 325 x 81 um](doc/images/final.png)

The picture shows the block of run r40 (the head's flow) after fill: the three
checkpoint-store macros in a row on the south side of the centre, the two
free-list macros side by side east of them, the three history macros at
the east edge, and the slot logic in fenced strips on both sides. The
placed block and the placer's congestion estimate of the same placement
are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: release 1.2 is signed off.** Run r36, one `make signoff
THREADS=8 RECORD=1` of commit `f0c071b` from an empty build folder in a
clean clone beside the checkout, gave **SIGNOFF PASS larkspur_ren: 28
passed** (record written), every one of the project's own checks passed,
and `make signoff` ended with success. `signoff run --release` on the same
build, at commit `74e46c6` (release 1.2), whose flow, constraints and RTL
equal `f0c071b`'s, gave **SIGNOFF PASS larkspur_ren: 29 passed** (record 18 of 18). Against release 1.1 (run r34),
release 1.2 has one more trunk cell at the `ctl_clk` root and the default
routing rule on the two clock port nets, which bring the `ctl_clk`
registers within the skew budget (4.7 ps at most, against 33.4 ps) with
11.4 ps more setup slack at SS.

**The head's flow does not sign off.** It adds four changes to release
1.2's flow: the spare-cell rule that brings every register within the 25
um reach, tree cells moved clear of the M7 strap columns, which removes
the cause of the global route's M7 overflow (design review, rows 54 and
60), ECO repeaters halfway along detoured nets whose loads lie far from
their driver (row 47), and two ECO steps for the margin loss: weak
drivers of long routed wires take the next drive, and the hold repair's
delay cells take the master that leaves their pin the most setup slack
with the hold margin kept. Run r40 (`make signoff THREADS=14 RECORD=1` of
commit `ce01107` in a clean clone with an empty build folder) placed every
register within 23.6 um of a spare cluster, ended its global route with 11
overflow and its detailed route with 0 markers. Its ECO's second pass
repaired the first pass's 18 slew pins but missed hold at FF by 3.1 ps, so
the first pass's block was kept, and sign-off gave **SIGNOFF FAIL
larkspur_ren (not signed off): 27 passed; failed: electrical** (18 slew
pins at SS, the worst `detour38272/A` at 540.0 ps; record written to
`runs/signoff.csv`). Setup was +34.9 ps at SS and hold +1.4 ps at FF.
Every own check passed, the margin loss with 57.9 ps at most at
`u_store_sram0.sram/wd_in[192]` against 60 ps (87.0 ps on run r39), so
`make signoff` ends with a failure on sign-off's verdict (run r40 record).
No release has been cut from the head.

## Targets and results

Every figure comes from run r36 (`make signoff THREADS=8 RECORD=1` of
commit `f0c071b` in a clean clone with an empty build folder, 8 threads
pinned to eight cores), unless the row names another source. The spare
reach and the clock spread by level were measured on r36's build after
the run, by the scripts that `make spare-reach` and `make clock-levels`
call.
Figures that rest on the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r36 sign-off bench |
| Redirect to first rename | at most 5 cycles | 4 cycles worst, for a shadow hit or a store restore (3 the most on the sign-off workload) | design specification, section 5.3; r36 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 54,651 placed and 598 spare and tie cells, 57,818 finished | r36 |
| Spare cells for metal-only changes | about 1% of the cells, near every register | 552 in 46 clusters (1.01%); reach not met: 355 of 5,907 registers and gates past 25 um, the worst 53.6 um, 95% within 27.1 um. Head's flow: 648 in 54 clusters (1.19%), every register within 23.6 um, 95% within 18.4 um, at placement | r36 `spare_reach.tcl`; r38 placement report |
| Starting utilization | 52% | 52.0% at floorplan, 71.0% of the core finished as check-utilization counts it | r36 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r36 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +57.7 ps, pass (estimate: SRAM timing is typical-only); +216.3 ps at TT, +283.7 ps at FF | r36 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.3, +9.3 and +4.9 ps, pass, in both modes | r36 |
| Clock-pin slew at the typical corner | at most 60 ps | 40.9 ps, pass | r36 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 19.1 ps at SS, 15.4 at TT, 13.7 at FF, pass (scan_clk in shift: 19.1 ps against 500 ps) | r36 |
| core_clk skew across its registers | about 50 ps at SS | 37.3 ps routed at SS, 2nd to 98th percentile (30.6 ps at TT, 26.7 ps at FF; r34: 44.9 ps at SS); sign-off's skew figure 49.4 ps | r36 `clock_levels.tcl`, r36 |
| ctl_clk mean against core_clk mean | within 10 ps | 4.2 ps late at SS, 4.5 at TT, 4.7 at FF, pass (release 1.1: 33.4, 27.6 and 24.3 ps early) | r36 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 309.2 ps at SS (`place31337/A`), pass. Head's flow: 18 pins over at SS, worst 540.0 ps (`detour38272/A`), not met | r36; r40 |
| SLVT share of cells | at most 25% | 0.6% (377 of 58,416), pass | r36 |
| Global-route overflow before detailed routing | 0 | 0 after the first route and 0 after the repair's second full route, pass. Head's flow: 11 and 11 (7 on M7), not met | r36; r38, r40 |
| Detailed-route markers | 0 | 0 from the route stage (6,657 s, 11 rounds), 0 after the ECO's one pass, pass | r36 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r36 |
| Static IR drop per rail | at most 2.5% | 0.95% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r36 |
| Power, workload at TT | reported | 55.2 mW, 37.8 mW of it in the macros (estimate: SRAM power from Liberty and the stated figures) | r36 |
| Per-layer RC before routing against extraction | within 10% | C: -2.1% to +2.6% on M2 to M7, R: -0.3% to +1.3%, pass | r36 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | 53.0 ps at most (`u_map_int.g_shadow[3].copy_q[188]_reg/D`), pass (r34: 28.9 ps). Head's flow: 57.9 ps at most (`u_store_sram0.sram/wd_in[192]`), pass (r39: 87.0 ps) | r36; r40 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r36 |
| RTL line and branch coverage | 90% | 100% and 100% | r36 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r36 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r36 `make xcheck` |
| `make signoff` from an empty build folder, 8 threads | about 5 hours | 5 hours 9 minutes, synthesis to the last own check, on a machine about twice as slow as r34's (2 hours 40 minutes). Head's flow: 5 hours 5 minutes at 14 threads to the last own check, on a machine about 1.6 to 2 times slower than r39's | r36; r40 |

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
In the sign-off of run r36 every check passes: lock, size, design, bench,
coverage, mutants, equiv, rtl, structure, crossings, placement, macros,
grid, parasitics, corners, electrical, slack, lvs, power, routing,
exceptions, clocks, constrained, sdc, gatesim, ir, drc and goals, 28 in
all, with the spare cells in the block. Every own check passes on r36:
scan shift, the four-state check, SLVT share, utilization, clock cells,
wire RC and the margin loss. In the sign-off of run r39, of the flow at
commit `e3752cd`, the same 28 checks pass, electrical included, with the testbench's
checkpoint run covering a retire with nothing outstanding during a
restore (design review, row 6). The `ctl_clk` skew budget, open since the
first routed block, is met on r36 with the root cell (design review, row
55) and on r39 (0.7 ps at most). The port rules of the interface specification are stated as the
block behaves (push-to-pop timing, the `COUNT_ENABLE` window, the order
of the resets at power-up, and the cycles of a restore).

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, with the figures of run r36 for release 1.2 and of runs r38 and
r40 for the head's flow. None of them fails a sign-off or own check of
release 1.2, and `signoff/pending` is empty, since no limit misstates the
requirements. On the head's flow, `make signoff` fails on sign-off's
electrical check, listed first:

* The slew on the head's flow: run r40's finished block has 18 pins over
  320 ps at SS, the worst `detour38272/A` at 540.0 ps, all from the ECO's
  first pass (run r40 record, section 3). The second pass repaired every
  one, but ended with 2 core_clk endpoints short of hold at FF (-3.1 ps,
  -4.7 ps in all), and the pass rule keeps a pass only if no miss grows,
  so the first pass's block was kept. On run r39, whose ECO had no
  delay-cell step, the second pass was kept with +5.0 ps of hold. The
  delay-cell step takes every new delay cell to the lightest master that
  keeps 20 ps of hold on estimated wires, at pins with plenty of setup
  slack as well; its limit to pins that need the setup, or a larger hold
  margin for the lighter cells, is the next change. It is not run yet.
* The margin loss on the head's flow passes with 2.1 ps of room: 57.9 ps
  at `u_store_sram0.sram/wd_in[192]` on run r40, against the 60 ps
  limit (87.0 ps on r39).

* The spare reach on the release: with the clusters kept 4.32 um clear
  of the macros, 355 of the 5,907 registers and clock gates of release
  1.2 lie past the 25 um of the specification (section 8.5), the worst
  53.6 um, most of them in the integer map and free list at the store
  channel (design review, row 60). The head's flow places clusters 2.16
  um clear for the registers with no point within 23 um and adds
  clusters until every register lies within 23 um: on run r38, 54
  clusters and a worst reach of 23.6 um. No signed-off block has it yet.
* The global-route overflow after the repair's second route. Its cause
  is found (run r37 record, section 5): the clock nets above the leaves
  route on M6 and M7 alone, and tree cells with a clock pin under an M7
  strap gave their nets vertical runs where M7 has no track (87 guide
  edges on r37's route, 0 on r36's). The head's flow moves those cells
  clear of the strap columns. On run r38, 10 of 752 tree cells stayed
  (wide clock gates between slot fences 3 and 4, and gate copies in the
  north band), and the second route ended with 11 overflow, 7 of it on
  M7 on three branch nets, where r37's ended with 76. Detailed routing
  went on from it and ended with 0 markers.
* On run r38 the global router took `clock_tile_3_1_net` round a longer
  vertical path (188.7 um of M7 guides against 86.1 um on r36), and the
  routed slew at its branch drivers' inputs reached 80.4 ps at SS before
  the ECO (57.1 ps at most on r36). The register clock pins read 47.9 ps
  at TT on the routed block, against the 60 ps limit.
* The setup margins (70, 30 and 40 ps for placement, the clock tree and
  global route) cover r34's losses with room: by the rule of the
  specification, section 10.4 (the 90th percentile of the loss, rounded
  up to 10 ps), r34 would set 40, 0 and 30 ps and r36 50, 20 and 30 ps
  (`make correlation` on r36's build). Lower margins were not run (a run
  of them was started beside r36 and stopped in its synthesis to give
  its cores to run r37), so the flow keeps the ones that r34 was built
  with.
* The margin loss passes with less room than on release 1.1: the most
  that an endpoint among the 1,000 worst loses from the clock tree is
  53.0 ps on r36 (`u_map_int.g_shadow[3].copy_q[188]_reg/D`), against
  the check's 60 ps and 28.9 ps on r34, at the integer map's shadow
  copies (design review, rows 48 and 52).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows, as sign-off samples a
  die of this size.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).

**Release 1.2** is commit `74e46c6`. Run r36 built it from commit
`f0c071b`, whose flow, constraint and RTL files are those of `74e46c6`;
the commits between add documents, run records and r36's sign-off record,
and merge and revert run r37's spare-cell rule. It is **signed off**:
SIGNOFF PASS with 28 checks, every own check passing, and `signoff run
--release` passing with 29 checks on r36's build at `74e46c6`. It differs from
release 1.1 by the clock tree only (above). It is rebuilt by `git checkout
74e46c6` and `make signoff THREADS=8` in a clean clone with an empty build
folder. The head's constraints and RTL equal `74e46c6`'s. Its flow
differs in the placement stage's spare rule, in the clock-tree and
global-route stages' move of tree cells, in the ECO's halfway
repeaters and in the ECO's weak-driver and delay-cell steps (above). It
fails sign-off's electrical check on run r40, and every own check passes
on that run.

**Release 1.1** is commit `e073bed`, built by run r34 from `cb87610` and
signed off (SIGNOFF PASS with 28 checks, every own check passing, and
`signoff run --release` passing with 29 checks). It differs from release
1.0 by the spare-cell clusters, kept 4.32 um clear of the macros, the
north clock pins between two M7 straps, the setup margins of 70, 30 and 40
ps, delay cells sized for their own pins, the scan-in ports repaired at
the full hold margin, and the ECO clean-up stage. Its `ctl_clk` registers
are 33.4 ps early at SS, outside the skew budget. It is rebuilt by `git
checkout e073bed` and `make signoff THREADS=8` in a clean clone with an
empty build folder.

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
rule (`tests/cases/verdict_test.sh`). It took 21 minutes 55 seconds with
8 threads on eight cores in a clean clone with an empty HOME, on a machine
about 1.6 times slower than the one that ran it in 10 minutes 21 seconds
before (commit `ce01107`, whose files that CI uses equal the head's; 6
passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 2.5 to 5 hours, most of it in the global and
detailed routes, whose time depends on the placement and on what else
runs on the machine (run r29: 3 hours 46 minutes; run r31: 4 hours 7
minutes; run r34: 2 hours 40 minutes; run r36: 5 hours 9 minutes, on a
machine whose stages all ran about twice as long as r34's). `make signoff-verdict` judges the
summary of the last run again.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
`eco`, `finish`, `views`, `function`, `xcheck`, `early` and the own checks
(`scan-shift`, `check-vt`, `check-utilization`, `check-clock-cells`,
`check-rc`, `check-margin`, with `CHECK_DB` naming the database), and the
analyses behind the documents: `correlation` (slack by stage and the
margins used), `integration-figures` (the integration notes' pins,
insertion delays and port slacks), `clock-levels` (the tree's spread by
level), `hold-margins` (hold slack at FF by stage), `strap-guides` (clock
guides in the columns under M7 straps) and `global-route-trial` (one global route of the clock-tree
database with other router settings, judged on its estimate). `THREADS`
sets the thread count (default 14, the count of run r40, whose figures
`runs/signoff.csv` holds; every recorded run up to r37 used 8). The
block repeats exactly only at a fixed count, so sign-off's record check
compares a run at another count against figures of another block. The
count is part of every stage's content stamp, so another count rebuilds
from synthesis. Stages rerun when the content of their inputs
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
