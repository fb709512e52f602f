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

![Routed and filled block, 325 x 81 um](doc/images/final.png)

The picture shows run r17, the routed block of the 4:1 outline after fill:
the three checkpoint-store macros in the centre, the free-list macros east
of them, the three history macros at the east edge, and the slot logic in
fenced strips on both sides. The placed block and the placer's congestion
estimate are in `doc/images/3_place.png` and `3_place_congestion.png`.

**Status: not signed off.** The RTL is frozen and the outline fixed at a
4:1 die. Run r17 took the block from the floorplan to a detailed route
with 0 markers in 75 minutes and was signed off without its ECO stage:
setup misses by 65.1 ps on 6 endpoints, hold by 8.5 ps at FF, 14 clock
pins are over the 60 ps slew limit at TT, 541 pins over the data slew
limit (nearly all at the clock gates' enable buffers), and the clock
trunk's wide wire breaks two DRC width rules. The flow has been changed
for the last two since the run, and the ECO stage is being rewritten to
keep the routed wires (see Closed and open).

## Targets and results

The figures come from run r17 (floorplan to route at commit `54d7665`,
sign-off of the routed block without its ECO stage) unless another run
is named; runs/ holds the records. Figures that rest on the
typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | bench `+test=workload` |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | bench, all runs (`SHADOWS` = 4) |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 51,454 placed, 53,833 after the tree, 54,667 routed | r17 |
| Starting utilization | 52% | 52.0% at floorplan, 55.1% routed | r17 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r16, r17 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | not met: -65.1 ps, 6 of 13,327 endpoints, TNS -115.7 ps (estimate: SRAM timing is typical-only); r13 read -162.3 ps on 1,195 | r17 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | not met: -8.5 ps at FF (29 endpoints), -1.4 ps at TT (1), +6.7 ps at SS | r17 |
| Clock-pin slew at the typical corner | at most 60 ps | not met: 95.7 ps, 14 of 5,801 pins over | r17 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 37.3 ps, pass | r17 |
| Data slew and load | 320 ps, Liberty load | not met: 541 pins over at SS, worst 1,427 ps at the clock gates' enable buffers | r17 |
| SLVT share of cells | at most 25% | 1.0% routed, pass | r17 |
| Global-route overflow before detailed routing | 0 | 0 | r17 |
| Detailed-route markers | 0 | 0 after 10 rounds, 4,486 s on 8 threads, no antenna net | r17 |
| DRC and LVS | no class of error beyond a stock block's | LVS pass; DRC fails: 8 markers of M6.W.3 and M7.W.3 on the clock trunk (60 of 297 windows judged) | r17 |
| Static IR drop per rail | at most 2.5% | 1.22% (8.5 mV), pass (estimate) | r17 |
| Power, workload at TT | reported | 54.4 mW, of it 37.8 mW in the macros (estimate: SRAM power from Liberty and the stated figures) | r17 |
| Per-layer RC before routing against extraction | within 10% | -3.1% to +3.8% (M2 to M7), pass | r17 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 632 over 60 ps, the most 227.2 ps at `u_control.stall_seen[4]_reg` (r15 read again: 941 over, 758.0 ps) | r17 |
| Scan shift through every chain | no mismatch | 16 chains through the output gates, 0 mismatches, pass | r17 |
| RTL line and branch coverage | 90% | 100% and 100% | r17 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r17 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | `make xcheck` |

## Closed and open

Closed: the specification, interface specification, integration notes and
review table; the full RTL with `SHADOWS` at the planned 4; the reference
model and the twelve-run self-checking testbench, passing with full line
and branch coverage, which CI checks on every landing; the technology
set-up, synthesis, constraints by mode (`func`, `shift`), floorplan with
fenced slot logic, power grid, placement with 16 scan chains, the clock
tree and hold repair, global and detailed routing, fill and GDS, the
hand-off views with their read-back check; CI through global placement
with sign-off's early run. In the sign-off of r17 these checks pass:
lock, size, design, bench, coverage, mutants, equiv, rtl, structure,
crossings, placement, macros, grid, routing (0 markers), ir (1.22%), lvs,
corners, parasitics, power, gatesim, exceptions, constrained, sdc and
goals. Of the project's own checks, scan shift, SLVT share and RC
correlation pass on r17.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, each with its row in `signoff/pending`:

* Setup -65.1 ps at SS on 6 endpoints, from the reset register and the
  free-list window to the control unit's stall counters (r17, routed,
  no ECO stage). The global-route stage's own estimate read -171.8 ps
  after its repair, so detailed routing was started short of the
  target of about 20 ps at global route.
* Hold -8.5 ps at FF on 29 endpoints, scan hops between shadow copies,
  and -1.4 ps at TT on one (r17).
* Clock-pin slew 95.7 ps at TT on 14 leaf pins of one shadow copy's
  gate (r17); the placed tree read 58.4 ps at SS. Port skew passes at
  37.3 ps.
* Electrical: 541 pins over 320 ps at SS, nearly all at the clock gates'
  enable buffers, which the clock-tree stage left unrepaired while both
  modes hold `scan_en` constant (r17). The stage now repairs them with
  `scan_en` freed (commit `e375d82`); not yet run.
* DRC: 8 width markers (M6.W.3, M7.W.3) on the clock trunk, whose rule
  doubled the width to 0.064 um, which the layers' width table forbids.
  The rule now doubles only the spacing; not yet run.
* Margin loss: 632 of the 1,000 worst endpoints lose more than 60 ps
  from the clock tree to the routed block, the most 227.2 ps (r17). The
  margin table has not yet been set from these losses. Until commit
  `6611af7` the check timed the routed block without its extraction; read
  again with it, r15 had 941 over and 758.0 ps.
* The ECO stage destroys every wire and routes the block again, which
  undid its repair in r15 (setup -419.0 ps). An ECO that keeps the wires
  of unchanged nets is being written and has not run in the flow, so
  r17 was signed off without its ECO stage and `make signoff` has not
  run end to end on the new floorplan. `runs/signoff.csv` holds r17's
  figures (24 checks pass, drc, slack, clocks and electrical open).
* The integer map's shadow copies spread into the west slot region,
  up to 62 um from the store's pins (r17 placement).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows in r17.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database. It took 12.1 minutes on 8 threads in a clean clone with
an empty HOME (commit `e8c5dd6`).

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
