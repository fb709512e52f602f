.. ==========================================================================
.. integration.rst  Hand-off views and integration notes
.. ==========================================================================

=====================================
Larkspur-REN integration notes
=====================================

1 Outline and pins
==================

Larkspur-REN is one flat hard block that sits between decode on its north edge and
dispatch on its south edge, with retire, redirect and resolve on the east edge and the
AXI4-Lite slave and scan on the west edge. It is handed over as release 1.2 (commit
``74e46c6``), the block of run r36: one ``make signoff`` of commit ``f0c071b``, whose
flow, constraint and RTL files are those of ``74e46c6``, on 8 threads pinned to eight
cores, from an empty build folder in a clean clone, which took 5 h 9 min. Its sign-off
gave SIGNOFF PASS with 28 checks passing, the lock check included, and wrote its figures
to ``runs/signoff.csv``; every own check of the project passed, and ``signoff run
--release`` on the same build gave SIGNOFF PASS with 29 checks. Release 1.2 changes only the clock
tree of release 1.1 (section 2): one more trunk cell at the ``ctl_clk`` root and the
default routing rule on the two clock port nets. Release 1.1 had added spare cells to
release 1.0 (section 10), moved the five north-centre pins (this section), and changed
the flow's setup margins and hold repair.

The outline, pins, supply straps, the clock figures of section 2, the port slacks of
section 3 and the limits of section 9 are those of run r36, and the spare cells of
section 10 those of run r34, whose placement r36 repeats (the flow differs from the
clock tree on). The other figures in this document are those of release 1.0,
run r29, unless the text names another run; r34 and r36 keep r29's floorplan and grid, and
move only the five north-centre pins. Positions, insertion delays and slacks are
measured on the finished database (``final.odb``) with the parasitics of its hand-off
views by ``scripts/integration_figures.tcl``, in one OpenROAD session for each corner.
``make integration-figures`` runs it and writes ``integration_figures_slow.txt``,
``integration_figures_typical.txt`` and ``integration_figures_fast.txt`` into
``build/flow/larkspur_ren/reports/``. On runs r29, r34 and r36 the script was called on the run's
build after the run, in the way that the make target calls it. The sources of the
other figures are given in the next table. Every figure that rests on the typical-only
SRAM models is marked as an estimate.

==========================================  ================================================
Figures                                     Source on runs r29, r34 and r36
==========================================  ================================================
outline, pins and supply straps             ``integration_figures.tcl``, slow session
insertion delays, crossing and port slacks  ``integration_figures.tcl``, one session a corner
clock-pin slew, port skew, ``scan_clk``     sign-off report,
                                            ``build/signoff/larkspur_ren/report.json``
power and IR drop                           sign-off report and its power of each instance
scan chains                                 flow report ``3_scan_chains.txt``
view sizes and read-back                    ``views/`` and flow report ``check_views.txt``
own checks, global and detailed route       flow reports ``check_rc.txt``,
                                            ``check_margin.txt``, ``5_1_global_route.txt``
                                            and ``5_route.txt``, global route log
==========================================  ================================================

The outline of run r36, equal to r29's and r34's, is given in the next table, with the origin at the die's lower
left corner.

====  ==============  ==========  =====
Box   Size (um)       Area (um²)  Ratio
====  ==============  ==========  =====
Die   325.08 x 81.27  26,419      4.000
Core  320.76 x 76.95  24,682      4.168
====  ==============  ==========  =====

The block routes its signals on M2 to M7 and its grid on M1, M2 and M5 to M9, and
its supply pins are on M9 (section 6). The signal pins of run r36 are given in the
next table by edge. North and south pins lie on M5 with their centres at
y = 81.174 um and y = 0.096 um, and east and west pins on M4 at x = 324.984 um and
x = 0.096 um. Every pin shape is 0.192 um deep and 0.024 um wide, and the bits of a
bus ascend from west to east or from south to north.

=====  =============================================  ====  =====  ============================
Edge   Ports                                          Pins  Layer  Position along the edge (um)
=====  =============================================  ====  =====  ============================
north  ``dec_bundle[95:0]`` (slots 0 to 2)            96    M5     x = 24.01 to 81.08
north  ``dec_valid``, ``dec_ready``, ``core_rst``,    5     M5     x = 157.36, 158.94, 160.52,
       ``core_clk``, ``ctl_clk``                                   162.16, 163.74
north  ``dec_bundle[191:96]`` (slots 3 to 5)          96    M5     x = 240.40 to 280.91
south  ``dsp_bundle[170:0]`` (slots 0 to 2)           171   M5     x = 23.87 to 81.18
south  ``dsp_valid``, ``dsp_ready``                   2     M5     x = 119.10, 120.40
south  ``dsp_bundle[347:342]`` (checkpoint)           6     M5     x = 121.64 to 127.98
south  ``dsp_bundle[341:171]`` (slots 3 to 5)         171   M5     x = 240.35 to 281.00
east   ``brs_valid``, ``brs_ckpt``, ``rdr_valid``,    15    M4     y = 33.18 to 48.11,
       ``rdr_ckpt``, ``ret_valid``                                 in that order from the south
west   ``scan_in``, ``scan_out``, alternating         32    M4     y = 3.52 to 24.25
west   ``scan_en``                                    1     M4     y = 24.92
west   ``axi_`` ports by channel, R, AR, B, W and AW  106   M4     y = 26.51 to 77.39
       from the south
west   ``ctl_rst``                                    1     M4     y = 77.87
=====  =============================================  ====  =====  ============================

The five north-centre pins stand between two M7 supply straps since release 1.1
(r29: x = 157.55 to 165.56 um); every other pin is where release 1.0 put it.
Each decode and dispatch slot lies over its own slot column. The slot positions of
runs r29, r34 and r36 are given in the next table. The east slot region of run r29 is 42.3 um wide
against 59.6 um in the west (floorplan report ``2_floorplan_regions.txt``), so the pins
of slots 3 to 5 are set closer together than those of slots 0 to 2.

====  ===================  ================  ===================  ================
Slot  ``dec_bundle`` bits  x (um)            ``dsp_bundle`` bits  x (um)
====  ===================  ================  ===================  ================
0     31:0                 24.01 to 41.34    56:0                 23.87 to 41.44
1     63:32                43.88 to 61.21    113:57               43.74 to 61.31
2     95:64                63.76 to 81.08    170:114              63.61 to 81.18
3     127:96               240.40 to 252.68  227:171              240.35 to 252.78
4     159:128              254.51 to 266.80  284:228              254.41 to 266.89
5     191:160              268.62 to 280.91  341:285              268.52 to 281.00
====  ===================  ================  ===================  ================

2 Clocks
========

The block has two functional clocks and one scan clock, all on the two clock ports at
the centre of the north edge. They are given in the next table.

============  =====  ============================  =======  ==================================================
Clock         Mode   Ports                         Period   Domain
============  =====  ============================  =======  ==================================================
``core_clk``  func   ``core_clk``                  1.25 ns  rename, maps, free lists, store, history, counters
``ctl_clk``   func   ``ctl_clk``                   2.5 ns   AXI4-Lite slave and ``CONTROL``
``scan_clk``  shift  ``core_clk`` and ``ctl_clk``  10 ns    every scan flip-flop
============  =====  ============================  =======  ==================================================

The chip clock unit must make ``ctl_clk`` by dividing the core clock by two and drive
it on the ``ctl_clk`` port, with each of its rising edges at the same time as every
other rising edge of ``core_clk`` at the block's ports. The block times every path
between the two domains as a synchronous path of one core period, with both clocks
defined at the ports and no offset between them, and it has no synchronizer. In the
shift mode the clock unit must drive the one scan clock on both ports, again with no
offset between them.

The insertion delay of each tree of release run r36 is given in the next table, from the
finished block with the extraction of its views and one corner in each timing session.
The mean is taken over the flip-flop clock pins, each midway between its early and
late arrival (5% OCV), and the earliest and latest are the early and late extremes.
The macro column is the same mean over the eight SRAM clock pins, and it is an
estimate, because the macros have only a typical model.

============  ======  ==========  =========  =============  ===========  ============
Clock         Corner  Flip-flops  Mean (ps)  Earliest (ps)  Latest (ps)  Macros (ps,
                                                                         estimate)
============  ======  ==========  =========  =============  ===========  ============
``core_clk``  SS      5,753       287.7      243.9          335.8        295.4
``core_clk``  TT      5,753       215.9      182.3          255.7        222.1
``core_clk``  FF      5,753       175.9      147.8          211.4        181.3
``ctl_clk``   SS      48          291.9      268.4          315.2        none
``ctl_clk``   TT      48          220.4      202.6          237.9        none
``ctl_clk``   FF      48          180.6      165.9          194.8        none
============  ======  ==========  =========  =============  ===========  ============

Sign-off's report of run r36 gives the same means. Inside the block the ``ctl_clk``
registers are clocked 4.2 ps (SS), 4.5 ps (TT) and 4.7 ps (FF) after the ``core_clk``
mean, within the 10 ps of the skew budget in the Larkspur-REN design specification,
section 8.4. The crossing paths are timed with that offset. The clock pins' slew at TT
is at most 40.9 ps, against the limit of 60 ps. The port registers of ``core_clk`` lie
within 19.1 ps of the mean at SS, 15.4 ps at TT and 13.7 ps at FF, and those of
``ctl_clk`` within 3.2 ps. On release 1.1 (run r34) the ``ctl_clk`` registers were
33.4, 27.6 and 24.3 ps early, and on release 1.0 (run r29) 14.5, 12.2 and 11.2 ps.

An offset between the two clocks at the ports adds to one side of the crossing paths
and takes from the other. The worst crossing slacks of run r36 are given in the next
table, in ps, with the hold slack of functional paths apart from that of the scan
inputs, which the functional mode also times. Only paths from a register of one clock
to a register of the other are counted here. Paths from and to the ports are in
section 3.

============  ============  =========  ======  ===========  ===========
From          To            Endpoints  Setup   Hold at FF,  Hold at FF,
                                       at SS   functional   scan inputs
============  ============  =========  ======  ===========  ===========
``core_clk``  ``ctl_clk``   40         +460.0  +21.1        +5.0
``ctl_clk``   ``core_clk``  413        +332.3  +30.3        +16.9
============  ============  =========  ======  ===========  ===========

On the functional paths of run r36, ``ctl_clk`` could arrive up to 21.1 ps late or
30.3 ps early at its port against ``core_clk`` before a crossing path fails hold. With
the scan inputs, which the functional mode also times, the two sides are 5.0 ps and
16.9 ps. These are slacks of one run and not a specified allowance.

3 Interface budgets
===================

A port budget is the external delay that the functional SDC sets against the clock's
mean arrival at the block's registers, so the rest of the period is the block's. Every
input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 3 fF load,
and every minimum external delay is 0 ps. The budgets and the worst slack of each
port group on run r36 are given in the next table, for setup at SS and hold at FF on
the finished block with the extraction of its views (r34's in brackets).

=============================  =========  =======  ======  ==========  ====================  ================
Ports                          Direction  Clock    Budget  Block's     Setup                 Hold
                                                   (ps)    share (ps)  slack (ps)            slack (ps)
=============================  =========  =======  ======  ==========  ====================  ================
``dec_valid``, ``dec_bundle``  in         core     450     800         +57.7 (+46.3)         +13.1 (+12.8)
``dec_ready``                  out        core     500     750         +215.4 (+207.6)       +94.9 (+91.0)
``dsp_valid``, ``dsp_bundle``  out        core     500     750         +152.5 (+151.1)       +36.0 (+31.2)
``dsp_ready``                  in         core     450     800         +537.4 (+495.0)       +25.3 (+51.5)
``ret_``, ``rdr_``, ``brs_``   in         core     625     625         +78.2 (+79.4)         +21.5 (+13.6)
``axi_`` inputs                in         control  1,100   1,400       +430.4 (+430.6)       +21.0 (+21.3)
``axi_`` outputs               out        control  1,100   1,400       +1,018.4 (+1,025.7)   +56.6 (+57.9)
``scan_in``                    in         core     375     875         +619.2 (+619.8)       +13.2 (+11.7)
``scan_out``                   out        core     375     875         not timed             not timed
=============================  =========  =======  ======  ==========  ====================  ================

The tightest setup paths of r36 run from ``dec_bundle[88]`` to
``g_ingress[5].offset_q[1]_reg``, from ``rdr_ckpt[0]`` to
``u_checkpoint.redirect_accepted_reg`` and from ``egress_valid_reg`` to
``dsp_bundle[165]``. The smallest hold slack of a port is that of ``dec_bundle``,
+13.1 ps at FF, with ``scan_in`` at +13.2 ps. The functional mode holds ``scan_en`` low, so every ``scan_out`` is a constant 0
and has no timed path, and the scan ports carry no data in that mode. In the shift mode
every port has 3,000 ps, 30% of the scan period. The resets are in section 4. The
shift-mode port slacks were not measured on their own on runs r29, r34 and r36.

4 Resets
========

Both resets are active high and synchronous, and each is registered at its port
before it reaches its domain. Their effects are given in the Larkspur-REN interface
specification, section 7.2. Their minimum lengths and the figures of run r29 are given
in the next table, for setup at SS and hold at FF.

============  ========================  =======  ================  ======  ==========  ==========
Reset         Pin                       Clock    Minimum length    Budget  Setup       Hold
                                                                   (ps)    slack (ps)  slack (ps)
============  ========================  =======  ================  ======  ==========  ==========
``core_rst``  north, M5, x = 161.53 um  core     2 core cycles     625     +295.3      +41.0
``ctl_rst``   west, M4, y = 77.87 um    control  2 control cycles  1,250   +998.8      +29.4
============  ========================  =======  ================  ======  ==========  ==========

Both resets must be applied after power-up, in the order that the Larkspur-REN
interface specification, section 7.2, gives. After ``core_rst`` the free lists write
their SRAM rows, and ``dec_ready`` stays low until that ends, at most 80 core cycles
after the last edge that samples ``core_rst`` high (66 in simulation, as the
Larkspur-REN design specification, section 7, gives it).

5 Scan
======

Every flip-flop is a scan flip-flop, and the 5,801 flip-flops of run r29 are stitched
after placement into the 16 chains of the next table. The flip-flops are cut into one
band per chain by height, and each chain runs east along the upper half of its band
and back west along the lower half, between its two ports on the west edge.

=============================  ==========  ==============  ===============
Chains                         Flip-flops  Input           Output
=============================  ==========  ==============  ===============
0, 2, 4, 6, 9, 11, 13          362         ``scan_in[i]``  ``scan_out[i]``
1, 3, 5, 7, 8, 10, 12, 14, 15  363         ``scan_in[i]``  ``scan_out[i]``
=============================  ==========  ==============  ===============

Each flip-flop passes the chain on from its inverted output ``QN``, so a chain inverts
its data once for each flip-flop that it holds. The last flip-flop of each chain
reaches its ``scan_out`` through an AND gate with ``scan_en``, which holds every
``scan_out`` low in the functional mode. Shift runs at 100 MHz with ``scan_en`` high,
and a full load of 363 shifts takes 3.63 us. The shift constraints time every port at
30% of the scan period and every clock gate open. A scan shift simulation of the
finished r29 netlist through every chain passed with no mismatch, with the chain
lengths of the table.

6 Power
=======

The supply pins of runs r29, r34 and r36, which are the same, are given in the next table. Each is a 1.6 um wide M9
strap that runs from y = 2.15 um nearly to the top of the die, at a pitch of
10.8 um, and the position is the strap's centre.

=======  ======  ==========================  =============
Net      Straps  x (um)                      y (um)
=======  ======  ==========================  =============
``VSS``  30      4.16 + 10.8 k, k = 0 to 29  2.15 to 79.36
``VDD``  30      7.76 + 10.8 k, k = 0 to 29  2.15 to 79.12
=======  ======  ==========================  =============

Sign-off's static drop assumes that every strap is fed along its whole length, so the
top level's M9 must overlay these straps at the same pitch and offsets. Fed only at
the north and south ends of each strap, the grid of commit ``a00ceba`` read 2.45% on
``VDD`` and 1.89% on ``VSS`` on the r15 block, against 1.34% and 1.06% fed along the
straps (estimates). The drop with that feed was not measured on run r29.

The static IR drop of run r29 is given in the next table, at TT (0.70 V) with each
instance's power from the workload below and ideal supplies at the M9 pins. The drop
limit is 2.5% per rail, and the drops of the block and of the chip grid that feeds it
add, so what the block takes leaves the rest to the top level. The drops are
estimates, because they rest on the SRAM power.

=======  ==============  ========================================  =============  ======================
Rail     Drop            Worst at                                  Share of 2.5%  Left for the top level
=======  ==============  ========================================  =============  ======================
``VDD``  6.71 mV, 0.96%  ``u_free_sram_vec.sram`` (228.82, 16.08)  38%            10.79 mV, 1.54%
``VSS``  7.99 mV, 1.14%  ``u_free_sram_vec.sram`` (228.82, 16.08)  46%            9.51 mV, 1.36%
=======  ==============  ========================================  =============  ======================

The drop maps of both rails, drawn by ``scripts/ir_picture.py`` from sign-off's voltage
files of run r29, are ``doc/images/ir_vdd.png`` and ``doc/images/ir_vss.png``. The
worst drop of each rail lies at the free-list macros' supply pins, on the south edge.

The power of run r29 is given in the next table. It is sign-off's figure at TT for
the testbench's sustained workload (``+test=workload``), whose activity sign-off
simulates on the final netlist at the 1.25 ns core period for 4,259 ns without cell
delays, so glitch power is not counted.

======================  ==========
Part                    Power (mW)
======================  ==========
clock network           3.0
flip-flops              3.2
combinational cells     11.0
SRAM macros (estimate)  37.8
total (estimate)        55.0
======================  ==========

The total draws about 79 mA at 0.70 V. The power of each macro is given in the next
table. The stated figure is the estimate of the sign-off limits, with which the grid
was planned, and the Liberty figure is what the macro's typical view gives under the
workload's activity on run r29. Sign-off counts each macro at the sum of the two, in
the power and in the IR drop, so every figure of the table is an estimate.

======================  ==========================================  ===========  ============  ============
Macro                   Instances                                   Stated (mW)  Liberty (mW)  Counted (mW)
======================  ==========================================  ===========  ============  ============
``fakeram7_64x256``     ``u_store_sram0`` to ``u_store_sram2``      1.5 each     2.29 each     3.79 each
``fakeregfile_128x64``  ``u_history_sram0`` to ``u_history_sram2``  1.0 each     4.45 to 4.46  5.45 to 5.46
``fakeregfile_64x64``   ``u_free_sram_int``, ``u_free_sram_vec``    0.6 each     4.44 each     5.04 each
all eight                                                           8.7          29.1          37.8
======================  ==========================================  ===========  ============  ============

7 Hand-off views
================

The block is handed to chip integration as the files in the next table. ``make views``
writes them from the finished database into ``build/flow/larkspur_ren/views/`` in one
OpenROAD session for each corner and then reads every file back against that database.
The sizes are those of run r29, whose views were written by the views stage on its
build and passed the read-back check.

=============================  =======  ========  ============================================================
File                           Corner   Size      Content and how it is written
=============================  =======  ========  ============================================================
``larkspur_ren.gds``           any      122.3 MB  layout of the finished block with fill, copied from the
                                                  finish stage's GDS
``larkspur_ren.v``             any      7.2 MB    netlist of record without tap, fill and decap cells,
                                                  ``write_verilog`` with every cell that has no signal pin
                                                  removed
``larkspur_ren_physical.v``    any      14.3 MB   netlist with every tap, fill and decap cell and the supply
                                                  pins, ``write_verilog -include_pwr_gnd``
``larkspur_ren.lef``           any      141 kB    abstract with outline, pins and obstructions,
                                                  ``write_abstract_lef`` with its obstructions replaced
``larkspur_ren_func.sdc``      any      4.1 kB    functional constraints, a copy of those signed off
``larkspur_ren_shift.sdc``     any      2.1 kB    scan shift constraints, a copy of those signed off
``larkspur_ren_slow.spef``     slow     171.3 MB  parasitics, ``extract_parasitics`` on the finished layout
                                                  in the slow session
``larkspur_ren_typical.spef``  typical  171.3 MB  a copy of the slow SPEF
``larkspur_ren_fast.spef``     fast     171.3 MB  a copy of the slow SPEF
``larkspur_ren_slow.lib``      slow     581 kB    timing model at SS, 0.63 V, 100 C, ``write_timing_model``
``larkspur_ren_typical.lib``   typical  579 kB    timing model at TT, 0.70 V, 25 C, ``write_timing_model``
``larkspur_ren_fast.lib``      fast     579 kB    timing model at FF, 0.77 V, 0 C, ``write_timing_model``
=============================  =======  ========  ============================================================

The slow session writes the views common to every corner, extracts the SPEF and writes
its model, and the typical and fast sessions copy that SPEF under their own names and
write their own models, so the timing models and the SPEF files rest on one extraction
of the finished layout. On run r29 the read-back check finds the GDS equal to the
finish stage's, the netlist of record equal to ``final.v`` with 56,883 instances, the
704 pins as placed, and each model's arcs at its own corner's voltage.

The netlist of record is written by the rule with which sign-off writes its own
netlist from the finished database, and in run r29 the two are equal byte for byte.
The SDC files are the signed-off constraints themselves. They source the sign-off
tool's procedure that finds the register nearest the mean clock arrival, so they are read
where that tool is installed.

The abstract places the signal pins on M4 at the east and west edges and on M5 at the
north and south edges, and the supply pins ``VDD`` and ``VSS`` as straps on M9. Each
layer from M1 to M7 is blocked over the whole outline except for a gap around each
pin on that layer, three minimum spacings wide, so the top level connects to the block
only at its pins and routes no signal across it. The block's own M8 straps are
obstructions of their exact shape. M9 holds nothing but the supply pins and carries no
obstruction, so the top level's M9 straps can land on them.

8 Timing models
===============

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session that
has read only its own corner's cell libraries, because with several corners loaded
every model takes the slow corner's clock-to-output delays. The models describe
functional mode with ``scan_en`` held low. There is no model of the scan shift mode.

An input port carries setup and hold constraints against ``core_clk`` or ``ctl_clk``.
An output port carries its clock-to-output delay and transition as tables of load from
1.44 fF to 92.16 fF. The clock ports carry the insertion delay of the block's clock
trees as minimum and maximum clock tree paths. The models contain no timing derate and
no clock uncertainty, so the top level must apply its own to the block's arcs. Every
arc that passes through an SRAM macro rests on its typical-only model at every corner
and is an estimate.

The models are timed with no driving cell on the inputs. The functional constraints
drive every input from ``BUFx4_ASAP7_75t_R``, and a model timed with them would count
that driver into every arc of ``core_clk``. On run r29 the driver and the port's wire
take 13.2 to 15.8 ps at SS (early and late) before the first cell of the ``core_clk``
tree, and they are part of the insertion delays of section 2. The top level's own
driver takes their place. ``VDD`` and ``VSS`` appear in the models as input pins
without timing.

The functional SDC refers its port delays to the clock pin of one register inside the
block (``-reference_pin``), chosen nearest the mean clock arrival at each corner. It
therefore applies only together with the block's own netlist and parasitics.

9 Known limits
==============

The block is signed off. The sign-off of run r36 gave SIGNOFF PASS with 28 checks
passing, every own check of the project passed (scan shift, four-state, threshold,
utilization, clock cells, wire RC and margin loss, the most 53.0 ps against 60 ps),
and ``signoff run --release`` gave SIGNOFF PASS with 29 checks on the same build.

The following are open on run r36 without failing a sign-off or own check.

* Of the 5,907 registers and clock gates, 355 lie more than 25 um from a spare
  cluster, the worst 53.6 um (section 10).
* The global route reached 0 overflow in both of its routes on r36; runs r31 to r33,
  r35 and r37 ended the route after the repair with 66 to 106, most of it on M7 near
  the two clock port nets. That cause is not found.
* The largest margin loss, 53.0 ps at an integer-map shadow copy, leaves 7.0 ps of the
  check's 60 ps (r34: 28.9 ps).
* The drc check judged 60 of the die's 297 windows. It found no marker beyond a stock
  block's in those windows, and the others were not checked.
* Mutant 96 survives. It removes the reset of ``restore_from_store`` in the checkpoint
  unit. The mutant is equivalent under the specified two-cycle core reset, since no
  output then differs, and no test within the specification exposes it.

The following approximations apply to every figure and view.

* The SRAM macros (``fakeram7_64x256``, ``fakeregfile_64x64`` and
  ``fakeregfile_128x64``) have only a typical Liberty view, which is read at every
  corner. Every figure that rests on them is therefore an estimate, among them the
  slack of every path through a macro, the model arcs and macro clock arrivals at the
  slow and fast corners, the power and the IR drop. Inside the block these macros are
  timed with a 10% derate, which the models do not carry.
* The kit's simulation models of the macros have the wrong ports or are empty. The
  block is simulated with the project's own behavioural models, written from the LEF
  pins, which give the read and write outcomes of the interface specification,
  section 9, and nothing of the macros' timing or power.
* The kit has no layout of the SRAM macros, so they remain empty cells in the GDS, and
  sign-off's DRC takes them as their LEF pins.
* The kit has one set of extraction rules, so the three SPEF files hold the same net
  data. The corners differ only in their cell libraries.
* The models carry no power data. The block's power figures come from its sign-off
  run.

10 Spare cells
==============

The block holds spare cells so that a functional fix after tape-out can be made by a
change of the metal and via layers alone. They are placed in clusters of the twelve
cells of the next table and one ``TIELOx1_ASAP7_75t_R``, at 1% of the design cells,
kept 4.32 um clear of every macro keep-out. The design specification asks for every
register and clock gate within 25 um (width plus height) of a cluster's centre. The
masters are those that the netlist itself uses most for each function, so a fix maps
onto them without new characterization. On run r34 the placement stage put 46
clusters, 552 spare cells and 46 tie cells in the block. 95% of the registers and
clock gates lie within 27.1 um of a cluster, and 355 of the 5,907 lie past 25 um, the
worst 53.6 um, most of them in the integer map and free list at the store channel,
where no cluster can stand clear of the macros (``make spare-reach``). A fix there
runs its wires further, or uses a spare of the nearest cluster with a repeater.

======  =====================  =====================================================
Count   Cell                   Use in a fix
======  =====================  =====================================================
2       NAND2x1_ASAP7_75t_R    logic
2       NOR2x1_ASAP7_75t_R     logic
2       INVx1_ASAP7_75t_R      logic, multiplexer select
1       BUFx2_ASAP7_75t_L      repeater or delay on a hold path
1       AOI21x1_ASAP7_75t_R    logic
1       OAI21x1_ASAP7_75t_R    logic
1       OA22x2_ASAP7_75t_R     2:1 multiplexer, in the form of the map read ports
1       SDFHx1_ASAP7_75t_L     register, with scan pins
1       ICGx2_ASAP7_75t_L      clock gate
======  =====================  =====================================================

Every input of a cluster, clock and scan pins included, is held low by its tie cell
on the net ``spare_NN_low``, and every output is open, so the cells never switch and
add only leakage. The cells are named ``spare_NN_KIND_K`` and are fixed in place and
marked dont_touch, with their tie nets, and no repair, clock-tree step or fill moves,
sizes or removes them. The spare flops are on no scan chain and the spare clock gates
on no clock tree. The netlist of record and the physical netlist both hold them, and
the flow report ``3_place_spares.txt`` lists each with its master, position and
orientation. A metal-only change clears dont_touch on a cell and its tie net before it
connects them, and a sign-off of such a change lists the spares under the frozen
check's exceptions, since using a spare rewires it. No sign-off check of run r34
objects to the spares as they are.
