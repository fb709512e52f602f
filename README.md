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

The picture shows the released block of run r24 after fill: the three
checkpoint-store macros in a row on the south side of the centre, the two
free-list macros side by side east of them, the three history macros at
the east edge, and the slot logic in fenced strips on both sides. The
placed block and the placer's congestion estimate of the same placement
are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: release 1.0 is not signed off.** Run r24, one `make signoff` of
commit `38488bb` from an empty build folder, gave **SIGNOFF PASS
larkspur_ren: 27 passed** (lock not applicable, since the clone's folder
could not reach the locked limits, and record written), and sign-off run
again on r24's build from the project's checkout gave **SIGNOFF PASS
larkspur_ren: 29 passed**, lock and record included. Two of the
project's own checks fail: the setup loss from the clock tree to the
routed block (check_margin) and the wire resistance before routing on M2
to M4 (check_rc). Both stand in
`signoff/pending`, so `make signoff` ends in a failure and `signoff run
--release` was not run.

## Targets and results

Every figure comes from run r24 (commit `38488bb`, `make signoff
THREADS=8 RECORD=1` in a clean clone with an empty build folder, 8 threads
pinned to eight cores), unless the row names another source. Run r24
repeats run r23 byte for byte, from the clock-tree database to the
finished block. Figures that rest on the typical-only SRAM models are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r24 sign-off bench |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | r24 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 53,868 placed, 57,019 finished | r24 |
| Starting utilization | 52% | 52.0% at floorplan, 56.0% of the core in cells and macros finished | r24 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r24 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +9.3 ps, pass (estimate: SRAM timing is typical-only); +236.6 ps at TT, +304.5 ps at FF | r24 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +12.7, +8.7 and +5.0 ps, pass | r24 |
| Clock-pin slew at the typical corner | at most 60 ps | 37.0 ps, pass | r24 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 20.6 ps at SS, pass (scan_clk in shift: 26.2 ps against 500 ps) | r24 |
| core_clk skew across its registers | about 50 ps at SS | 41.4 ps routed, 2nd to 98th percentile (29.2 ps at the clock tree; sign-off's skew figure 55.9 ps) | r24 `make clock-levels` |
| ctl_clk mean against core_clk mean | within 10 ps | not met: 25.4 ps early at SS, 21.1 at TT, 18.8 at FF | r24 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 316.1 ps at SS (`_79696_/A2`), pass | r24 |
| SLVT share of cells | at most 25% | 0.7%, pass | r24 |
| Global-route overflow before detailed routing | 0 | 65 after the first route, 1 after the repair's incremental route | r24 |
| Detailed-route markers | 0 | 1 at the route stage (5,339 s), 0 after the ECO's routes, no antenna net | r24 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r24 |
| Static IR drop per rail | at most 2.5% | 0.96% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r24 |
| Power, workload at TT | reported | 55.1 mW (estimate: SRAM power from Liberty and the stated figures) | r24 |
| Per-layer RC before routing against extraction | within 10% | C: -3.7% to +2.7% on M2 to M7, pass. R: not met, +54.3% on M2, +15.1% on M3, +12.0% on M4, within 1.3% on M5 to M7 | r24 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 44 over 60 ps, the most 100.4 ps at `u_map_int.g_shadow[3].copy_q[183]_reg/D`, all from `u_free_int.head_column[5]_reg` to integer-map shadow copies and entries (r22: 1 over, 86.6 ps; r18: 63, 104.2 ps) | r24 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r24 |
| RTL line and branch coverage | 90% | 100% and 100% | r24 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r24 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r24 `make xcheck` |
| `make signoff` from an empty build folder, 8 threads | about 5 hours | 3 hours 33 minutes, synthesis to the last own check | r24 |

## Closed and open

Closed: the specification, interface specification, integration notes,
correlation record and review table; the full RTL with `SHADOWS` at the
planned 4; the reference model and the twelve-run self-checking testbench,
passing with full line and branch coverage, which CI checks on every
landing; the technology set-up, synthesis, constraints by mode (`func`,
`shift`), floorplan with fenced slot logic, power grid, placement with 16
scan chains, the clock tree and hold repair, global and detailed routing,
the ECO stage with its second pass, fill and GDS, the hand-off views with
their read-back check; CI through global placement with sign-off's early
run and the ECO second pass's decision test. In the sign-off of run r24's
build every check passes: lock, size, design, bench, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, grid, parasitics,
corners, electrical, slack, lvs, power, routing, exceptions, clocks,
constrained, sdc, gatesim, ir, drc, goals and record, 29 in all. Of the project's own checks,
scan shift, the four-state check, SLVT share, utilization and clock cells
pass on r24.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, with the figures of run r24. The first two are own checks with
their rows in `signoff/pending`, and each keeps release 1.0 from being
signed off:

* Margin loss: 44 of the 1,000 worst endpoints lose more than 60 ps from
  the clock tree to the finished block, the most 100.4 ps, all on paths
  from `u_free_int.head_column[5]_reg` to the integer map, 40 at its
  shadow copies and 4 at its entries. Their nets detour in the band just
  north of the store row, where the global route's only horizontal
  overflow lies (runs/r25_global_route_trials.rst). Three attempts
  moved the detour without removing it: run r22 (1 over, 86.6 ps), run
  r25 (router settings on one clock tree) and run r26 (a critical-net
  share of 20%, stopped after its global route at -67.1 ps). Run r27
  gave the router no critical nets: the first route then had no overflow,
  +46.9 ps and no endpoint over 60 ps, but the stage's repair ended at
  -40.1 ps with 3 overflow, so it was not taken
  (runs/r27_no_critical_nets.rst). It is the next step, together with
  finding the repair's loss.
* Wire resistance before routing: the layer table holds the kit's
  resistances, 54.3%, 15.1% and 12.0% above extraction on M2, M3 and M4.
  Capacitance agrees within 3.7%. The extracted figures, tried in run r19
  and again in run r25 on the side-by-side floorplan, made the global
  route worse (-82.2 ps against -7.1 ps on r25's estimate), since the
  router picks its critical nets by slack. With no critical nets (run
  r27) they leave the route unchanged, and that change waits on the
  repair's loss above.
* The global route left 1 overflow after its repair's incremental route
  (65 after its first route, 63 of them on M7), and the detailed route
  started from it; the specification's start is 0 overflow.
* The worst data slew is 316.1 ps at SS against the 320 ps limit: the ECO
  stage repairs to the limit, with no margin.
* The `ctl_clk` registers are clocked 25.4 ps (SS), 21.1 ps (TT) and
  18.8 ps (FF) before the `core_clk` mean on the routed block, against
  the 10 ps of the specification's skew budget (section 8.4); the tree
  stage left 11.3 ps. Port skew and every crossing path pass. The tree's
  tile stage spreads 19.6 ps routed against its 10 ps share, within the
  whole budget of 50 ps (41.4 ps).
* The global-route margin of 10 ps is half of its measured 90th
  percentile loss (19.3 ps); by the rule of the specification, section
  10.4, it would be 20 ps. It was not changed after the release run.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows, as sign-off samples a
  die of this size.
* `signoff run --release` was not run; with the two own checks open it
  would not pass.

**Release 1.0** is the design and flow of commit `38488bb`, as built and
recorded by run r24 from an empty build folder, and it is **not signed
off**: SIGNOFF PASS with 29 checks, and the two own checks above open.
The head's flow equals that commit's; later commits add analysis scripts,
records and documents only.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database, and the decision test of the ECO stage's second pass
(`tests/cases/eco_pass_test.sh`). It took 9.4 minutes with 8 threads on
eight cores in a clean clone with an empty HOME (commit `740daca`, whose
files that CI uses equal the head's; 5 passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 4 hours, most of it in the global and detailed
routes (run r24).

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
