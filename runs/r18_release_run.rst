.. ==========================================================================
.. r18_release_run.rst  Full make signoff from an empty build folder
.. ==========================================================================

==============================================
r18 Full make signoff from an empty build
==============================================

1 Run
=====

``make signoff`` ran on 8 threads in a clean clone with an empty build
folder. Synthesis to the detailed route ran from commit ``874aaea``, which
adds the 1.3 stretch on unrouted signal wires (specification section
10.3). The ECO stage failed twice on its incremental route (section 3),
and the clone was moved to commit ``477239a`` before the stage ran for the
third time. The content stamps of every earlier stage were unchanged at
that commit, so make reran only the ECO stage and the stages after it, and
the run equals one made at ``477239a`` from an empty folder. Finishing,
the views, sign-off and the project's own checks ran at ``477239a``. The
next table gives each stage's wall time and peak memory.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
synthesis          119         0.4
floorplan          13          0.6
global placement   213         1.3
placement          167         2.1
clock tree         172         1.8
global route       2,257       2.7
detailed route     4,272       13.5
ECO                4,732       17.4
finish             89          2.8
views              197         1.7
=================  ==========  ===========

2 Result by stage
=================

The stretch made placement and the clock-tree stage repair the long nets
that r17 lost its setup on. The next table compares the two runs stage by
stage, with setup at SS and hold at FF.

==================================  ==================  ==================
Figure                              r17                 r18
==================================  ==================  ==================
placed cells                        51,454              54,255
setup WNS after the tree            +39.1 ps            -18.1 ps (2, input
                                                        ``brs_ckpt[0]``)
cells after the tree                53,833              56,303
global-route overflow               0                   0
setup WNS at global route, before   -94.3 ps            -243.8 ps
and after its repair                -171.8 ps           -80.5 ps
detailed route                      4,486 s, 0 markers  4,157 s, 0 markers
setup WNS, routed                   -65.1 ps (6)        -3.3 ps (2)
hold WNS at FF, routed              -8.5 ps (29)        -8.5 ps (7)
clock-pin slew at SS, routed        120.2 ps            100.1 ps (98 pins
                                                        over 60 ps)
==================================  ==================  ==================

The global-route stage's estimate is pessimistic against the routed
block. Its layer resistances are the kit's, which are 12% to 54% above
extraction on M2 to M4 (section 5), and 448 of r17's 1,000 worst
endpoints gained from global route to the detailed route.

3 ECO stage
===========

The first ECO ran at commit ``19ab4eb``. It kept the wires of unchanged
nets and rerouted the 489 changed ones, and the detailed router stopped
with DRT-1231 (no access point) at ``u_map_vec.g_shadow[0].copy_q[262]_reg/SE``,
a pin of an unchanged net beside a new hold cell. A trial of the same
stage on the r17 block had stopped the same way, and its retry in the same
session left the aborted run's 6,043 markers standing through 32 rounds
with no region left to repair. Releasing the nets of every cell beside a
new or moved cell (1,338 nets, commit ``d5d1bb0``) did not avoid it. From
commit ``477239a`` the stage destroys every wire after its repair and
routes the block from the guides of the incremental global route.

The same commits added the split of clock leaves over 55 ps at SS. The
routed leaves of the vector map's gate copies drove 22 registers through
23 fF of wire, with 54 to 62 ps of slew at the gate and up to 100.1 ps at
the registers. Nine leaves were split, each far half getting a copy of its
gate. The stage's own report, on its extraction, is given in the next
table.

===============================  ==========  ==========
Figure                           routed      ECO
===============================  ==========  ==========
setup WNS, slow                  -3.3 ps     +12.6 ps
setup TNS, slow                  -5.1 ps     0.0 ps
hold WNS, fast                   -8.5 ps     -13.6 ps
max slew pins                    111         22
router markers                   0           0
clock leaves split                           9
cells added by repair_design                 46
hold cells added                             246
detailed route                               4,357 s
===============================  ==========  ==========

The repair was made on the old wires. After the reroute one scan hop is
faster than the repair saw, and 22 pins are over the slew limit by up to
17 ps.

4 Sign-off
==========

Sign-off ran on 8 threads after the views. The verdict was SIGNOFF FAIL,
because drc and clocks passed under their pending rows and the record
check compared against r17's figures. With those rows removed, a second
run of sign-off with ``--record`` wrote runs/signoff.csv. The next table
gives the checks that are not passed and the main figures.

==============  ===========================================================
Check           Figure
==============  ===========================================================
slack           setup +16.0 ps at SS, met. Hold -13.6 ps at FF, -7.4 ps at
                TT and -0.4 ps at SS on one scan hop,
                ``u_map_int.g_shadow[1].copy_q[353]_reg/QN`` to
                ``u_map_int.g_shadow[0].copy_q[353]_reg/SI``
electrical      22 pins over 320 ps at SS, the worst 337.2 ps at
                ``_80029_/A1`` (16 at TT, 17 at FF)
clocks          pass: clock-pin slew 47.0 ps at TT, port skew 24.6 ps
drc             pass: 0 violations (60 of 297 windows, 52,005 markers in
                the 17 rules that stock blocks break too)
ir              pass: 1.22% on VDD, 1.05% on VSS (estimate)
power           55.0 mW at TT on the workload, 37.8 mW of it in the
                macros (estimate)
routing, lvs    pass
==============  ===========================================================

With the drc and clocks rows removed, the second run's verdict was
SIGNOFF OPEN: 26 checks pass, and slack and electrical are open under
their rows. Of the 22 slew pins, 20 are loads of one repair buffer,
``place28836``. The project's own checks are given in section 5.

5 Own checks
============

The project's own checks ran on the finished block after sign-off, as
``make signoff`` runs them. The next table gives their results.

==================  ========================================================
Check               Result
==================  ========================================================
scan shift          pass, 16 chains, 0 mismatches
xcheck              pass, no X on any output after reset
check_vt            pass, SLVT 764 of 57,221 cells (1.3%)
check_utilization   pass, 52.0% at the floorplan
check_clock_cells   pass, 573 clock cells, no delay cell in the clock network
check_rc            fail. Capacitance -1.4% to +4.2% on M2 to M7, pass.
                    Resistance +54.3% on M2, +15.1% on M3 and +12.0% on M4
                    against extraction, within 1.3% on M5 to M7
check_margin        fail, 63 of the 1,000 worst endpoints lose more than
                    60 ps, the most 104.2 ps at
                    ``u_map_int.g_entry[7].entry_q[1]_reg/D`` (r17: 632,
                    227.2 ps)
==================  ========================================================

The stretch took the margin loss from 632 endpoints to 63, and the
largest from 227.2 ps to 104.2 ps. The resistance table is the kit's.
Taking M2 to M4 from extraction, as the capacitances were, is the fix,
and it also bears on the global-route stage, whose estimate read
-80.5 ps after its repair against -3.3 ps on the detailed route. It was
not made, so that the release is the flow of this run.

6 Open
======

Hold at one scan hop and the 22 slew pins come from the ECO repairing on
the old wires before its full reroute. A second ECO round on the finished
block is the next step. Two trials of it ran outside the flow on the ECO
database. With the clock-leaf split, the split took branch nets at clock
gate inputs, whose SS slew passes 55 ps while TT stays under 47 ps, and
repair then stopped with EST-0104. Without it, repair added 4 buffers
and 3 hold cells and released 716 nets, and the incremental route
stopped with DRT-1231 at ``u_map_vec.g_shadow[0].copy_q[262]_reg/SE``,
the pin of r18's first ECO. Neither trial is in the flow.
