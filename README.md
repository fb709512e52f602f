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

The picture shows run r18, the finished block of the 4:1 outline after
fill: the three checkpoint-store macros in the centre, the free-list
macros east of them, the three history macros at the east edge, and the
slot logic in fenced strips on both sides. The placed block and the
placer's congestion estimate of the same run are in
`doc/images/3_place.png` and `3_place_congestion.png`.

**Status: not signed off.** Run r18, a full `make signoff` from an empty
build folder, meets setup (+16.0 ps at SS), the clock slew and skew
limits, DRC, LVS, IR drop and the RC capacitance target. Sign-off leaves
two items open: hold misses by 13.6 ps at FF on one scan hop, and 22
pins are up to 17 ps over the data slew limit. Of the project's own
checks, the setup-loss target (63 endpoints over 60 ps) and the wire
resistance target (M2 to M4) fail. Three later runs did not improve on
it: r19 took the M2 to M4 resistance from extraction and routed worse,
r20 reworked the ECO stage on r18's routed block and ended with more
misses (runs/r19_extracted_resistance.rst, runs/r20_eco_rework.rst), and
r21 is described next.

The head commit changes the flow at both causes of r18's misses: gate
copies of the clock tree drive at most 16 registers (commit `5ec8405`),
so that the ECO need not split clock leaves, and the ECO stage keeps the
wires of unchanged nets and routes only the changed ones (commit
`7308586`). Run r21 built the head's flow from an empty folder
(runs/r21_gate_leaves_incremental_eco.rst). The gate leaves routed
within about 58 ps at SS and the ECO split one leaf instead of nine, and
hold at FF improved to -10.1 ps, but the global route overflowed (47) in
the channel before the free-list macros' pins, and the block ended worse
than r18: SIGNOFF FAIL, setup -283.7 ps at SS through ECO delay cells
before `u_store_sram0`'s write pins, 18 slew pins up to 609.6 ps, and
one clock pin at 66.3 ps at TT. r21 was not recorded, so the figures
below and runs/signoff.csv are r18's, and a `make signoff` of the head
builds r21's block.

## Targets and results

The figures come from run r18 unless another run is named: synthesis to
detailed route built from commit `874aaea`, and the ECO stage, finishing,
views, sign-off and own checks from commit `477239a`, whose stamps for the
earlier stages are the same (runs/r18_release_run.rst). Figures that rest
on the typical-only SRAM models are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Renamed operations per cycle, sustained | 6.0 | 6.0 | r18 sign-off bench |
| Redirect to first rename | at most 5 cycles | 3 cycles worst | r18 sign-off bench |
| Placed cells, without taps and fill | about 52,000 | 48,812 synthesized, 54,255 placed, 56,303 after the tree, 57,221 finished | r18 |
| Starting utilization | 52% | 52.0% at floorplan, 56.5% of the core in cells and macros finished | r18 |
| Outline | 4:1 die, at most 26,450 um² | 325.08 x 81.27 um (4.000:1, 26,419 um²) | r18 |
| Setup at SS, 0.63 V, 100 C, 1.25 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +16.0 ps, pass (estimate: SRAM timing is typical-only); +145.3 ps at TT, +213.1 ps at FF | r18 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | not met: -13.6 ps at FF, -7.4 ps at TT, -0.4 ps at SS, one scan hop (`u_map_int.g_shadow[1].copy_q[353]` to `g_shadow[0].copy_q[353]`) | r18 |
| Clock-pin slew at the typical corner | at most 60 ps | 47.0 ps, pass | r18 |
| core_clk skew at port registers | at most 62.5 ps from the mean | 24.6 ps, pass | r18 |
| Data slew and load | 320 ps, Liberty load | not met: 22 pins over at SS, worst 337.2 ps at `_80029_/A1`; no load over | r18 |
| SLVT share of cells | at most 25% | 1.3%, pass | r18 |
| Global-route overflow before detailed routing | 0 | 0 | r18 |
| Detailed-route markers | 0 | 0 at the route stage (4,157 s) and after the ECO's route (4,357 s), no antenna net | r18 |
| DRC and LVS | no class of error beyond a stock block's | 0 DRC violations (60 of 297 windows judged), LVS pass | r18 |
| Static IR drop per rail | at most 2.5% | 1.22% on VDD (8.6 mV), 1.05% on VSS, pass (estimate) | r18 |
| Power, workload at TT | reported | 55.0 mW, of it 37.8 mW in the macros (estimate: SRAM power from Liberty and the stated figures) | r18 |
| Per-layer RC before routing against extraction | within 10% | C: -1.4% to +4.2% on M2 to M7, pass. R: not met, +54.3% on M2, +15.1% on M3, +12.0% on M4, within 1.3% on M5 to M7 | r18 |
| Setup loss of the 1,000 worst endpoints after routing | at most 60 ps | not met: 63 over 60 ps, the most 104.2 ps at `u_map_int.g_entry[7].entry_q[1]_reg/D` (r17: 632, 227.2 ps) | r18 |
| Scan shift through every chain | no mismatch | 16 chains, 0 mismatches, pass | r18 |
| RTL line and branch coverage | 90% | 100% and 100% | r18 sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | r18 sign-off |
| Outputs known after reset (four-state) | no X | no X on any output | r18 `make xcheck` |

## Closed and open

Closed: the specification, interface specification, integration notes,
correlation record and review table; the full RTL with `SHADOWS` at the
planned 4; the reference model and the twelve-run self-checking testbench,
passing with full line and branch coverage, which CI checks on every
landing; the technology set-up, synthesis, constraints by mode (`func`,
`shift`), floorplan with fenced slot logic, power grid, placement with 16
scan chains, the clock tree and hold repair, global and detailed routing,
the ECO stage, fill and GDS, the hand-off views with their read-back check;
CI through global placement with sign-off's early run. In the sign-off of
r18 these checks pass: lock, size, design, bench, coverage, mutants, equiv,
rtl, structure, crossings, placement, macros, grid, parasitics, corners,
lvs, power, routing, exceptions, clocks, constrained, sdc, gatesim, ir,
drc and goals. Of the project's own checks, scan shift, the four-state
check, SLVT share, utilization and clock cells pass on r18.

**RTL freeze.** The RTL is frozen at commit `8150f3a`. From here on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline is fixed from the measured area at 52%
utilization, with the die at 4:1: die 325.08 x 81.27 um (26,419 um²),
core 320.76 x 76.95 um (24,682 um²), in `flow/larkspur_ren/outline.tcl`.

Open, each with its row in `signoff/pending`:

* Hold -13.6 ps at FF (-7.4 ps at TT, -0.4 ps at SS) on one scan hop
  between two shadow copies of the integer map, in both modes (r18). The
  hop's launching register sits on a clock leaf that the ECO splits, and
  the timer kept the old leaf's routed extraction for it, so the repair
  saw it 18 ps late. Re-estimating that net was tried (commit `5c0f44c`).
  In r20 and in two trials on r18's routed block, scan hops at split
  leaves still missed by 3.7 to 18.8 ps after the full reroute, whose
  clock wires differ from the estimate by up to about 40 ps, and the
  split leaves' clock-pin slew rose to 68 to 114 ps at TT, so the ECO
  stage went back to r18's. The head's clock-tree stage sizes the gate
  copies so that the ECO should split no leaf (commit `5ec8405`, 583 gate
  leaves of at most 16 registers). In r21 one gate leaf and two branch
  nets were split, and hold at FF was -10.1 ps on 34 endpoints, ingress
  slot, checkpoint and scan-hop registers, whose cause was not traced.
* Electrical: 22 pins over the 320 ps data slew limit at SS, by up to
  17.2 ps, from nets that the full reroute lengthened (r18). A slew
  margin in the ECO's electrical repair was tried: 10% left one pin over
  by 2.9 ps in the second trial, and 15% in r20 left five pins and cost
  56.5 ps of setup through new wire repeaters.
* Margin loss: 63 of the 1,000 worst endpoints lose more than 60 ps from
  the clock tree to the finished block, the most 104.2 ps, mostly map
  entries and shadow copies of the integer map (r18; 632 and 227.2 ps on
  r17 before the wire stretch).
* Wire resistance before routing: the layer table holds the kit's
  resistances, which are 54.3%, 15.1% and 12.0% above extraction on M2,
  M3 and M4. Capacitance agrees within 4.2%. Run r19 took the extracted
  figures: the global-route estimate agreed with the routed block, but
  the global route ended with 40 overflow on M6 and M7 and the routed
  block read -70.6 ps against r18's -3.3 ps, so the kit's figures stay.
* The ECO stage of release 1.0 destroys every wire and routes the block
  again from the incremental global route's guides (60 to 75 minutes),
  because keeping the unchanged nets' wires stopped the router with
  DRT-1231 on r17 and r18. The head's ECO stage keeps them, and routes
  again after a DRT-1231 stop with the nets around the stop pin released.
  On r18's routed block with r18's repair it routed to 0 markers with one
  stop, 3 slew pins (r18: 22) and hold -10.2 ps at FF only on the split
  leaves' scan hops (r21 record, section 3). In r21 it routed in one
  session (1,903 s for the stage, against r18's 4,732 s), but the new nets
  of its delay cells at `u_store_sram0`'s write pins detoured among the
  kept wires (25 fF for cells 2 to 10 um from their pins).
* Global-route overflow in r21: 47, in the 10 um channel between
  `u_store_sram2` and the free-list macros, whose pins all face it. It
  holds 44 clock gates and copies (r18: 31). A clock branch through it
  routed at 128.6 ps of slew and clocked `u_free_sram_vec` 79.9 ps after
  the register mean, and the memory-write hold repair that followed led
  to r21's setup and slew misses. A clock-tree keep-out for the channel
  was tried at the clock-tree stage (commit `baa0a49`, taken back in
  `0366f3e`): it moved no gate copy out, and moved properly it would put
  all of them at the channel's north mouth before `u_free_sram_vec`'s
  pins. The channel needs a placement-stage answer, judged at global
  route.
* The integer map's shadow copies spread into the west slot region (r17
  placement; not measured again on r18).
* Mutant 96 survives. It removes the reset of `restore_from_store` in the
  checkpoint unit. The register is loaded from cleared state at the second
  reset edge and read only while a restore runs, so with the specified
  two-cycle core reset no output differs; with a one-cycle reset it does.
  No test within the specification exposes it.
* The drc check judged 60 of the die's 297 windows in r18.
* The `ctl_clk` registers are clocked 20.1 ps before the `core_clk`
  registers' mean at SS, against the 10 ps of the specification's skew
  budget (section 8.4); port skew and every crossing path pass.

**Release 1.0** is the design and flow of commit `477239a` as built and
recorded by run r18. The reworked ECO stage of runs r19 and r20 measured
worse and was taken back. The head commit differs from `477239a` in the
clock-tree stage's gate clusters and in the ECO stage's route (above);
the RTL and every other stage are unchanged.
Release 1.0 is not signed off: the sign-off verdict is not SIGNOFF PASS
while hold and data slew stay open, and `signoff run --release` was not
run.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's RTL checks (lock, design, bench, coverage, mutants), the
four-state check, the flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and sign-off's early run on the
placed database. It took 8.8 minutes on 8 threads in a clean clone with
an empty HOME (commit `baa0a49`, whose files that CI uses equal the
head's), and 13.4 minutes on `7308586` while a flow run used 8 other
threads.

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
