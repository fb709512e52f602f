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

![Finished block, 325 x 81 um](doc/images/final.png)

The picture shows run r23, the finished block of the 4:1 outline after
fill: the three checkpoint-store macros in a row on the south side of the
centre, the two free-list macros side by side east of them, the three
history macros at the east edge, and the slot logic in fenced strips on
both sides. The placed block and the placer's congestion estimate of the
same placement are in `doc/images/3_place.png` and
`3_place_congestion.png`.

**Status: every sign-off check passes on run r23; two own checks fail.**
Run r23 is the block of the head's flow. `signoff run
signoff/larkspur_ren.toml --record` on its build gave **SIGNOFF PASS
larkspur_ren: 28 passed** (not applicable: frozen, antenna, rebuilt,
levels, faults, and record, which wrote its 16 figures to
`runs/signoff.csv`). Setup is met at every
corner (+9.3 ps at SS), hold too (+5.0 ps at FF), with no data slew or
load over its limit, clock-pin slew 37.0 ps at TT, core_clk port skew 20.6 ps at SS, 0
DRC violations in the windows judged, LVS, IR drop and power. Of the
project's own checks, the setup-loss target (check_margin) and the wire
resistance target (check_rc, M2 to M4) fail; both stand in
`signoff/pending`. `signoff run --release`, which allows nothing open, was
not run.

Run r22 moved the free-list macros side by side on the south edge and
cleared r21's global-route overflow; with the ECO stage's second pass and
its buffers for detoured nets its block passed every sign-off check but
record too (runs/r22_side_by_side_free_macros.rst). Run r23 repeats r22
from the clock tree with the store macros' clock leaves sized towards
the register mean (runs/r23_macro_leaves_eco_passes.rst).

## Targets and results

The figures come from run r23, built from r22's placement (synthesis to
placement at commit `cf3cadd`, whose stamps for those stages equal the
head's), the clock tree to the detailed route at commits `91712af` to
`b33e639` and the ECO stage onwards at `0cd01d9`, whose flow is the
head's; sign-off is the recording run on that build. Figures that rest on
the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r23 sign-off bench |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | r23 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 53,868 placed, 57,019 finished | r23 |
| Starting utilization | 52% | 52.0% at floorplan, 56.0% of the core in cells and macros finished | r23 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r23 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +9.3 ps, pass (estimate: SRAM timing is typical-only); +236.6 ps at TT, +304.5 ps at FF | r23 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +12.7, +8.7 and +5.0 ps, pass | r23 |
| Clock-pin slew at the typical corner | at most 60 ps | 37.0 ps, pass | r23 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 20.6 ps at SS, pass (scan_clk in shift: 26.2 ps against 500 ps) | r23 |
| Data slew and load | 320 ps, Liberty load | 0 pins over, worst 316.1 ps at SS (`_79696_/A2`), pass | r23 |
| SLVT share of cells | at most 25% | 0.7%, pass | r23 |
| Global-route overflow before detailed routing | 0 | 65 after the first route, 1 after the repair's incremental route | r23 |
| Detailed-route markers | 0 | 1 at the route stage (5,477 s), 0 after the ECO's routes, no antenna net | r23 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r23 |
| Static IR drop per rail | at most 2.5% | 0.96% on VDD, 1.14% on VSS (8.0 mV), pass (estimate) | r23 |
| Power, workload at TT | reported | 55.1 mW (estimate: SRAM power from Liberty and the stated figures) | r23 |
| Per-layer RC before routing against extraction | within 10% | C: -3.7% to +2.7% on M2 to M7, pass. R: not met, +54.3% on M2, +15.1% on M3, +12.0% on M4, within 1.3% on M5 to M7 | r23 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 44 over 60 ps, the most 100.4 ps at `u_map_int.g_shadow[3].copy_q[183]_reg/D`, all integer-map shadow copies and entries (r22: 1 over, 86.6 ps; r18: 63, 104.2 ps) | r23 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r23 |
| RTL line and branch coverage | 90% | 100% and 100% | r23 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r23 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r23 `make xcheck` |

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
run and the ECO second pass's decision test. In the recording sign-off of
r23 every check passes: lock, size, design, bench, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, grid, parasitics,
corners, electrical, slack, lvs, power, routing, exceptions, clocks,
constrained, sdc, gatesim, ir, drc and goals, 28 in all. Of the project's own
checks, scan shift, the four-state check, SLVT share, utilization and
clock cells pass on r23.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, each own check with its row in `signoff/pending`:

* Margin loss: 44 of the 1,000 worst endpoints lose more than 60 ps from
  the clock tree to the finished block, the most 100.4 ps, 40 of them
  shadow-copy registers and 4 entries of the integer map (r23). r22's
  block, without the macro-leaf sizing, had 1 over (86.6 ps); r18 had 63
  (104.2 ps). The losses were not traced path by path in this run.
* Wire resistance before routing: the layer table holds the kit's
  resistances, which are 54.3%, 15.1% and 12.0% above extraction on M2,
  M3 and M4 (r23, as in r18). Capacitance agrees within 3.7%. Run r19
  took the extracted figures: the global-route estimate agreed with the
  routed block, but its global route ended with 40 overflow on M6 and M7
  and the routed block read -70.6 ps against r18's -3.3 ps, so the kit's
  figures stay. It has not been tried on the side-by-side free-list
  floorplan.
* The global route of r23 left 1 overflow after its repair's incremental
  route (65 after its first route, 63 of them on M7), and the detailed
  route started from it; the specification's start is 0 overflow. r22's
  first route had none, and its incremental route left 67 over and above
  `u_store_sram1`.
* The worst data slew is 316.1 ps at SS against the 320 ps limit (r23),
  and r22's 319.5 ps: the ECO stage repairs to the limit, with no margin.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again since).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows.
* The `ctl_clk` registers are clocked about 25 to 29 ps before the
  `core_clk` registers' mean at SS (sign-off's clock arrivals of r22 and
  r23), against the 10 ps of the specification's skew budget (section
  8.4); port skew and every crossing path pass.
* `signoff run --release` was not run; with the two own checks open it
  would not pass.
* The integration notes and the correlation record still give run r18's
  figures; each says so. They have not been made again on r23.
* r23 was not built by one `make signoff` from an empty folder at one
  commit: it reused r22's synthesis to placement, and its stages ran at
  the commits named in its record, each equal in its stage's inputs to
  the head's. A clean `make signoff` of the head has not been run.

**Release 1.0** is the design and flow of commit `477239a` as built and
recorded by run r18, and is not signed off. The head's flow builds r23's
block, which the recording run signs off; a release of the head, with
`--release`, waits for the two open own checks.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database, and the decision test of the ECO stage's second pass
(`tests/cases/eco_pass_test.sh`). It took 9.4 minutes with 8 threads on
seven cores in a clean clone with an empty HOME (commit `68b92b1`, whose
files that CI uses equal the head's but for the pending list, which the
run of the head's commit also passed; 5 passed, 0 failed).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. From an empty build folder on 8
threads it takes about 4 hours, half of it in the two detailed routes
(r18).

Other targets are `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
`eco`, `finish`, `views`, `function`, `xcheck`, `early` and the own checks
(`scan-shift`, `check-vt`, `check-utilization`, `check-clock-cells`,
`check-rc`, `check-margin`, with `CHECK_DB` naming the database) and `correlation`. `THREADS`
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
| `scripts/` | the project's own checks, the cut-line demand count and the IR drop picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project |
