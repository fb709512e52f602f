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

![Routed and filled block, 318 x 82 um](doc/images/final.png)

The picture shows run r13, the routed block of r12 after fill: the three
checkpoint-store macros in the centre, the free-list macros east of them,
the three history macros at the east edge, and the slot logic in fenced
strips at both ends. The placed block of r07 is in
`doc/images/3_place.png`.

**Status: not signed off.** The RTL is frozen and the outline fixed. The
block has been routed on the current clock tree (r12) and taken through
the full sign-off: without its ECO stage (r13, the best timing: 22 of 34
checks pass) and by `make signoff` from end to end (r15: 23 pass, among
them gate simulation, power, DRC and LVS; 5 fail). The ECO stage's new
route undoes its repair. Setup, hold, clock skew and slew, electrical
limits, IR drop and one router marker are still missed (see Closed and
open).

## Targets and results

The figures come from commits `3700205` to `087c433` and the runs named;
runs/ holds their records. Figures that rest on the typical-only SRAM
models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | bench `+test=workload` |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | bench, all runs (`SHADOWS` = 4) |
| Placed cells, without taps and fill | about 52,000 | 52,150 placed, 56,862 after the tree, 58,352 routed, 58,839 after the ECO | r07, r10, r13, r14 |
| Starting utilization | 52% | 52.7% at floorplan, 53.8% placed | r07 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r16 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +71.3 ps placed (ideal clocks); -1.7 ps after the tree; -162.3 ps routed, 1,195 failing endpoints, output setup -31.8 ps (estimates: SRAM timing is typical-only) | r07, r10, r13 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | -35.7 ps at FF routed, 128 failing endpoints | r13 |
| Clock-pin slew at the typical corner | at most 60 ps | not met: 112.1 ps, 23 pins over | r13 |
| core_clk skew at port registers | at most 62.5 ps from the mean | not met: 104.1 ps at SS, 62 of 857 port registers over | r13 |
| Data slew and load | 320 ps, Liberty load | not met: 447 pins over 320 ps at SS (worst 693 ps, SE pins on a constant scan_en branch), 2 hold cells over 23.04 fF | r13 |
| SLVT share of cells | at most 25% | 1.3% routed | r13 |
| Global-route overflow before detailed routing | 0 | 34 of 3.6 million after 30 rounds at 85% of the tracks | r12 |
| Detailed-route markers | 0 | 2 (M3 spacing against VSS) after 33 rounds, no antenna net | r12 |
| DRC and LVS | no class of error beyond a stock block's | pass (DRC on 58 of 288 windows; LVS traces metal to cell pins) | r13, r15 |
| Static IR drop per rail | at most 2.5% | fail: 2.64% on VDD at a history macro (estimate) | r15 |
| Power, workload at TT | reported | 56.5 mW (estimate: SRAM power from Liberty only) | r15 |
| Setup and hold after the ECO stage | as above | setup -419.0 ps (900 endpoints), hold -91.8 ps at FF (16), 489 slew pins | r15 |
| Per-layer RC before routing against extraction | within 10% | -6.4% to +1.5% (M2 to M7), pass | r13 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | fail: 43 over, 354.6 ps worst (free-list macro write data) | r13 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r13, r15 |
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
tree and hold repair, global and detailed routing, fill and GDS; CI
through global placement with sign-off's early run. In the sign-off run
of r13 these checks pass: lock, size, design, bench, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, drc,
lvs, corners, parasitics, exceptions, constrained, sdc and goals.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, each with its row in `signoff/pending`:

* The ECO stage makes the block worse. It repairs setup and hold on the
  r12 extraction, then destroys every wire and routes the block again
  from a new global route, after which setup reads -419.0 ps, hold
  -91.8 ps at FF and the worst slew 1,164 ps (r15; r14 the same before
  the scan-output gates were routed). r13, the routed block without the
  ECO, has the better timing, but without the gates its final netlist
  fails gate simulation on the `scan_out` rule. `runs/signoff.csv` holds
  the figures of r15.
* Static IR drop 2.64% on VDD against 2.5% (r15, an estimate).
* One M2 spacing marker at a store macro after the ECO stage's route
  (r15).
* Routed timing before the ECO (r13): setup -162.3 ps at SS on 1,195 endpoints, led by
  paths from the free-list heads to the shadow copies (a hold cell at the
  head register's output and a long wire to the copies); output setup
  -31.8 ps; hold -35.7 ps at FF at the decode port. The ECO stage's repair
  read +0.2 ps for setup and +5.0 ps for hold in the flow.
* Clock tree: port skew 104.1 ps at SS against 62.5 ps, clock-pin slew
  112.1 ps at TT against 60 ps (r13); the routed tree has 296.8 ps of
  skew at SS (r12).
* Electrical: 447 pins over the 320 ps slew limit, most on `scan_en`
  branches that repair did not see while the constraints held the enable
  constant (r13). The ECO stage frees it for its electrical repair, and
  after its new route 489 pins are over, the worst 1,164 ps (r15).
* Two M3 spacing markers against VSS at x = 207.7 um, left by the
  detailed router after its 33 rounds on the block before its ECO (r12).
* Margin loss fails. Until commit 2a78b80 the check timed the routed
  block without its extraction. Read with the extraction, 840 of the 1,000
  worst endpoints of r13 lose more than 60 ps against the tree, and 941
  of r15, the most 758.0 ps at `u_map_int.g_shadow[1].copy_q[352]_reg`.
* The route report prints its global-route figures without a line break
  before the slew table.
* Global route holds back 30% of M2 and M3 and 5% to 10% above, and
  converged to 0 overflow on the r16 placement; no block routed with these
  reserves has been routed in detail yet.
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 58 of the die's 288 windows in each run.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database. It took 11.3 minutes on 8 threads in a clean clone with
an empty HOME (commit `3257e2a`).

    make signoff

builds the block from synthesis to GDS, ECO included, writes the hand-off
views, runs the full sign-off (`signoff run signoff/larkspur_ren.toml`,
both modes, every corner) and the project's own checks, and fails unless
sign-off says SIGNOFF PASS and every own check passes. `RECORD=1` writes the
run's figures to `runs/signoff.csv`. It ran from end to end once (r15),
from the routed database on.

Other targets are `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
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
