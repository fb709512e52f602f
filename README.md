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

![Placed block, 318 x 82 um](doc/images/3_place.png)

The picture shows run r07 after placement: the three checkpoint-store
macros in the centre under the maps, the free-list column east of them,
the three history macros at the east edge, and the six fenced strips of
slot read logic, three on each side.

**Status: not signed off.** The RTL is frozen and the outline fixed. The
flow has routed the block once (run r09: no router marker, no antenna
net) with setup and hold still missed; the ECO, GDS and the first full
`make signoff` run have not run (see Closed and open).

## Targets and results

The figures come from commits `3700205` to `257bf2c` and the runs named; runs/ holds
their records. Figures that rest on the typical-only SRAM models are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | bench `+test=workload` |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | bench, all runs (`SHADOWS` = 4) |
| Placed cells, without taps and fill | about 52,000 | 52,150 placed, 57,301 after the tree and hold repair | r07, r08 |
| Starting utilization | 52% | 52.7% at floorplan, 53.8% placed | r07 |
| Outline | 4:1 | 317.52 x 82.08 um (3.87:1) | r07 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +71.3 ps placed (ideal clocks); -10.0 ps after the tree (3 memory-write endpoints, placement parasitics); -586.9 ps routed and extracted, 1,017 failing endpoints (estimates: SRAM timing is typical-only) | r07, r08, r09 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | -51.2 ps at FF routed, 51 failing endpoints | r09 |
| Clock-pin slew at the typical corner | at most 60 ps | not met: 98.7 ps worst at SS and 87.7 ps at FF after the tree, 26 pins over 60 ps at SS (typical not yet read) | r10 |
| Skew of core_clk | port registers near the mean | 264.1 ps at SS after the tree | r10 |
| SLVT share of cells | at most 25% | 0.4% placed | r07 |
| Global-route overflow before detailed routing | 0 | 40 of 3.6 million after 30 rounds at 85% of the tracks | r09 |
| Detailed-route markers | 0 | 0, no antenna net | r09 |
| Static IR drop per rail | at most 2.5% | not run | |
| Per-layer RC before routing against extraction | within 10% | -6.6% to +1.4% (M2 to M7), pass | r09 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | fail: 25 over, 180.0 ps worst (shadow-copy registers) | r09 |
| RTL line and branch coverage | 90% | 100% and 100% | `make function` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `make function` |
| Outputs known after reset (four-state) | no X | no X on any output | `make xcheck` |

## Closed and open

Closed: the specification, interface specification, integration notes and
review table; the full RTL with `SHADOWS` at the planned 4; the reference
model and the twelve-run self-checking testbench, passing with full line
and branch coverage, which CI checks on every landing; the technology
set-up, synthesis, constraints by mode (`func`, `shift`), floorplan with
fenced slot logic, power grid, placement with 16 scan chains, the clock
tree and hold repair; CI through global placement with sign-off's early
run.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization: die 317.52 x 82.08 um (26,062 um²), core 313.20 x 77.76 um
(24,354 um²), in `flow/larkspur_ren/outline.tcl`.

Open, each with its row in `signoff/pending`:

* The first full `make signoff`. The block is routed once (r09, on the
  r08 tree), but the ECO, GDS and the full sign-off run have not run, so
  every sign-off check that needs them has no figure.
* Routed timing (r09): setup -586.9 ps (memory writes, behind the late
  macro clocks) and -181.0 ps on core_clk, hold -51.2 ps at FF; the
  routed tree has 325 ps of skew.
* Setup on global-route parasitics: before repair -218.6 ps on 1,124
  endpoints, led by clock-gate enables, which sit on the early macro level
  of the tree and lose its insertion delay; after repair one endpoint
  (`u_control.error_seen[0]_reg`) still missed by 84.3 ps (r09).
* Clock tree: 264 ps of core_clk skew and 98.7 ps of clock-pin slew at SS
  (r10). Buffers half way along the long branches halved the slew of the
  r08 tree (185 ps) and took 428 delay cells off. The routing of r09
  started on the r08 tree, before this change.
* Global route needs 85% of the tracks; at 75% it did not converge in 50
  rounds. Detailed routing starts from an overflow of 40.
* The locked planned size is 104,000 cells, twice the requirements'
  52,000. The project holds itself to 52,000 (row `planned_cells`).
* Mutant 96 survives: it removes the reset of one restore select, which a
  core reset of the specified minimum length (2 cycles) cannot expose.
* The project's own checks run as make targets. The SLVT share,
  utilization, floorplan and scan checks pass on the placed block, and the
  scan shift simulation (16 chains, every flop compared) and the
  clock-cell rules pass on the clock-tree database (r08). On the routed
  block of r09 the RC correlation passes and the margin loss fails (25
  endpoints over 60 ps).

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database. It took 10.5 minutes on 8 threads in a clean clone with
an empty HOME (commit `71ce90a`).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. It has not yet run to its end.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `finish`, `views`, `function`, `xcheck`, `early` and the own checks
(`scan-shift`, `check-vt`, `check-utilization`, `check-clock-cells`,
`check-rc`, `check-margin`, with `CHECK_DB` naming the database). `THREADS`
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
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | reference model and top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, stage scripts and the block's floorplan, grid, clock and margin files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and run records |
| `tests/cases/` | test inputs written for the project |
