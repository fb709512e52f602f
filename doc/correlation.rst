.. ==========================================================================
.. correlation.rst  Estimates before routing against the routed block
.. ==========================================================================

=================================
Larkspur-REN correlation record
=================================

1 Run
=====

Larkspur-REN is timed and repaired on estimated wires until the detailed route. Each
stage works to its own setup margin, and every unrouted wire takes the RC figures of
the flow library (design specification, sections 10.3 and 10.4). This record compares
those estimates with the extraction of the routed block on run r24, the release run:
one ``make signoff`` of commit ``38488bb`` on 8 threads from an empty build folder in
a clean clone. Run r24 repeats run r23 byte for byte, from its clock-tree database to
its finished block, so r23's measurements hold for it unchanged.

The stage slacks come from ``scripts/correlation.tcl`` at commit ``143c11a``, run once
for each database at the slow corner and then once to compare the records, as
``make correlation`` runs it. The routed and ECO stages read the SPEF that each stage
wrote. The per-layer capacitance and resistance are the output of
``scripts/check_rc.tcl`` on the finished block, as ``make check-rc`` runs it in
``make signoff``. The trace of section 5 was made in OpenROAD sessions of its own on
the same databases, one corner in each (run r25). Paths through the macros rest on
their typical-only models, so their slacks are estimates.

2 Wire RC by layer
==================

The target is that the wire R and C used before routing agree with extraction of the
routed block within 10% on each layer. The check multiplies each layer's routed length
by the layer's figure and compares the product with the ground and coupling
capacitance that extraction gives the same wires. The error is a share of the layer's
extracted capacitance. The next table gives the result on run r24.

=====  ===========  =========  ===========  ===========  =====
Layer  Routed (um)  C (fF/um)  Before (fF)  Routed (fF)  Error
=====  ===========  =========  ===========  ===========  =====
M2     132,988      0.204      27,129.4     26,424.6     +2.7%
M3     203,580      0.189      38,476.6     37,671.1     +2.1%
M4     206,071      0.222      45,747.9     46,672.8     -2.0%
M5     145,321      0.201      29,209.5     30,341.7     -3.7%
M6     174,206      0.234      40,764.3     39,918.5     +2.1%
M7     52,332       0.193      10,100.2     10,361.4     -2.5%
=====  ===========  =========  ===========  ===========  =====

Every layer is within the target for capacitance. No wire lies outside M2 to M7, and
14.7% of the extracted capacitance sits in segments that span two layers, which the
check shares out by length.

Resistance is compared on the routed segments that lie on one layer and contain no
via, since a via's resistance belongs to no layer. They hold between 52% (M2) and 89%
(M7) of each layer's routed length. The next table compares their resistance per um
with the figures used before routing on run r24.

=====  =============  ===============  ===============  ======  ======
Layer  Segments (um)  Before (ohm/um)  Routed (ohm/um)  Error   Check
=====  =============  ===============  ===============  ======  ======
M2     69,465         46.23            29.96            +54.3%  fail
M3     128,511        36.33            31.55            +15.1%  fail
M4     147,619        20.31            18.13            +12.0%  fail
M5     119,951        19.30            19.06            +1.3%   pass
M6     150,610        11.86            11.90            -0.3%   pass
M7     46,370         12.53            12.54            -0.0%   pass
=====  =============  ===============  ===============  ======  ======

Run r24 misses the target for resistance on M2, M3 and M4, so ``make check-rc`` fails.
The layer resistances are the kit's own. They agree with extraction on M5 to M7 and
are high by 12% to 54% on M2 to M4, so the global-route estimate is slower than the
routed block on nets that run low. The routed figures equal those of runs r17 and r18
within 0.01 ohm/um.

Two runs have taken the routed figures for M2, M3 and M4. Run r19, on the stacked
free-list floorplan, ended its global route with 40 overflow and its routed block at
-70.6 ps. Run r25 routed r24's clock-tree database once with them: the global route
chose other critical nets, since the router ranks nets by slack, and the estimate read
-82.2 ps with 162 of the 1,000 worst endpoints losing more than 60 ps, against -7.1 ps
and 84 with the kit's figures. The kit's figures therefore stay in the release.

Placement and the clock tree use one figure for every unrouted signal wire instead of
the layer table, stretched by 1.3 over the Steiner length. Its capacitance of
0.2072 fF/um is 1.0% below the routed block's mean of 0.2093 fF/um. Its resistance of
32.3 ohm/um is 50% above the 21.5 ohm/um that the routed layer mix gives with the
measured figures above.

3 Setup slack by stage
======================

Each stage was timed at SS with the parasitics and clocks that the stage itself uses,
and every constrained endpoint kept its worst setup slack. The 1,000 endpoints with
the worst slack after the ECO stage were then followed back through the earlier
stages. The next table gives the figures of run r24 in ps. The last four columns cover
those 1,000 endpoints, and "found" is the number of them that exist at the stage.

============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
Stage         Wires           Clocks      Endpoints  WNS       TNS           Failing  Found  Worst   Median  Mean
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
synthesis     none            ideal       7,625      -3,962.3  -1,051,503.2  383      980    -846.8  601.4   516.6
placement     placement, 1.3  ideal       13,426     +82.6     0.0           0        980    +82.6   139.0   140.2
clock tree    placement, 1.3  propagated  13,877     +46.0     0.0           0        1,000  +46.0   102.2   104.9
global route  global route    propagated  13,877     -21.1     -113.4        8        1,000  -21.1   103.6   98.6
route         extracted       propagated  13,877     +9.8      0.0           0        1,000  +9.8    108.9   105.8
ECO           extracted       propagated  13,878     +9.3      0.0           0        1,000  +9.3    109.0   106.0
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====

The endpoints that appear at the clock tree are enable pins of clock-gate copies that
the clock-tree stage creates, and the one that appears in the ECO stage is the enable
of the clock-gate copy with which that stage split one clock leaf. The synthesis
netlist is timed with no wire and no buffering, and all of its 383 failing endpoints
are loads of two registers that placement buffers (``u_history.trim_write_reg`` with
324 and ``u_free_int.tail_column[0]_reg`` with 59). The global-route figure is the stage's own result after its repair, and its
8 failing endpoints are the integer map's shadow copies of section 5. The ECO stage's
own report, timed with the slow and fast corners together, also reads +9.3 ps.

4 Loss from the clock tree to the routed block
==============================================

The target is that no endpoint among the 1,000 worst after routing loses more than
60 ps against its slack after the clock tree. The next table gives the loss of run r24
by bin at the global-route stage, the detailed route and the ECO result, among the
1,000 worst endpoints of the ECO result.

===========================  ============  =====  ===
Loss (ps)                    Global route  Route  ECO
===========================  ============  =====  ===
gain or none                 517           557    563
0 to 20                      212           175    181
20 to 40                     110           167    160
40 to 60                     54            57     52
over 60                      107           44     44
not timed at the clock tree  0             0      0
===========================  ============  =====  ===

Run r24 fails the target. 44 endpoints lose more than 60 ps, and the largest loss is
100.4 ps at ``u_map_int.g_shadow[3].copy_q[183]_reg/D``. ``make check-margin``, which
extracts the finished block itself, reads the same 44 endpoints and the same largest
loss. The median endpoint gains 6.3 ps, and 90% of the endpoints lose 38.9 ps or
less. Runs r22 and r18 left 1 and 63 endpoints over 60 ps.

5 Largest losses and their cause
================================

The ten largest losses of run r24 are given in the next table, with each endpoint's
slack in ps at four stages and the share of its path delay after the ECO stage that is
wire delay. Every one starts at ``u_free_int.head_column[5]_reg``.

===========================================  =====  ======  =====  =====  =====  ====
Endpoint                                     Clock  Global  Route  ECO    Loss   Wire
                                             tree   route
===========================================  =====  ======  =====  =====  =====  ====
``u_map_int.g_shadow[3].copy_q[183]_reg/D``  148.1  21.8    48.3   47.8   100.4  30%
``u_map_int.g_shadow[1].copy_q[183]_reg/D``  145.5  19.3    46.7   46.2   99.3   30%
``u_map_int.g_shadow[2].copy_q[183]_reg/D``  148.2  22.8    49.5   49.1   99.2   30%
``u_map_int.g_shadow[0].copy_q[183]_reg/D``  144.5  18.3    46.4   45.9   98.6   30%
``u_map_int.g_shadow[3].copy_q[12]_reg/D``   107.2  -18.6   10.7   10.2   97.0   29%
``u_map_int.g_shadow[1].copy_q[12]_reg/D``   106.7  -18.8   10.6   10.1   96.6   29%
``u_map_int.g_shadow[2].copy_q[12]_reg/D``   106.9  -18.8   11.3   10.8   96.1   29%
``u_map_int.g_shadow[0].copy_q[12]_reg/D``   105.2  -21.1   9.8    9.3    95.9   29%
``u_map_int.g_shadow[1].copy_q[192]_reg/D``  139.2  13.3    44.5   44.0   95.1   30%
``u_map_int.g_shadow[0].copy_q[192]_reg/D``  138.7  13.1    44.2   43.8   94.9   30%
===========================================  =====  ======  =====  =====  =====  ====

All 44 endpoints over 60 ps start at the same head-column register of the integer
free list and end in the integer map, 40 at its shadow copies and 4 at its entries.
Every one of them already loses more than 60 ps at the global route. In the median
they lose 107.6 ps from the clock tree to the global route, gain 30.0 ps in the
detailed route and lose nothing in the ECO stage. Their paths carry 29% to 30% wire
delay, against 17% in the median of the 1,000 worst.

The head column sits at x = 212 um in the south of the centre, and its tags run west
to the integer map at x = 42 um through a chain of placement buffers along y = 53 um.
On the worst path the net from ``place26127`` (x = 189.8 um) to ``place26126``
(x = 115.1 um) spans 75 um from east to west. It is routed in 156 um, 80 um of that on
the vertical layers M3, M5 and M7, and extraction gives it 87.3 ps of wire delay and a
262 ps slew at its load, against 29.2 ps in the clock-tree estimate. The global
route's only horizontal overflow lies in the same band (y = 53.0 to 53.6 um, at
x = 111.7, 135.1 and 147.6 um), a few microns north of the store macros' top edge
(y = 49.0 um), where the vector map's entries also stand. The loss is therefore one of
horizontal capacity in the band above the store row.

Run r25 routed the clock-tree database with a larger share of critical nets in the
global router (20% instead of its own 10%). The shadow copies then kept their slack,
the integer free list's own window rows took the detour instead, and 12 endpoints lost
more than 60 ps at the global-route estimate, the most 157.6 ps. Run r26 builds the
block with that share.

6 Stretched estimate
====================

The flow library stretches every unrouted signal wire over its Steiner length (design
specification, section 10.3). To choose the factor, the r17 clock-tree database was
timed again with each stretch and compared with the routed r17 block. These are timing
runs of one database, not flow runs, since the clock-tree repair of r17 saw the plain
estimate. The next table gives the result, with the loss counted among the 1,000 worst
routed endpoints of run r17.

=======  ==========  ==============  =========  =======  =========
Stretch  Clock-tree  Failing at the  Loss over  Gain or  Largest
         WNS (ps)    clock tree      60 ps      none     loss (ps)
=======  ==========  ==============  =========  =======  =========
1.0      +43.5       0               632        28       227.2
1.15     -39.7       92              60         520      140.8
1.2      -73.5       182             20         855      124.7
1.3      -146.5      819             1          955      92.4
=======  ==========  ==============  =========  =======  =========

Run r18 was the first flow run with the stretch of 1.3, and its losses over 60 ps fell
from r17's 632 to 63. On run r24 the median endpoint among the 1,000 worst gains 6.3 ps
from the clock tree to the finished block, so the stretched estimate is slightly
pessimistic on the typical path, and the losses that remain come from the detoured
nets of section 5.

7 Margins used by the run
=========================

The setup margins are set so that each stage's margin covers the loss to the finished
block at the 90th percentile of the 1,000 worst endpoints. The next table gives, for
each margin, the stage's own WNS on run r24 and the loss from that stage to the ECO
result among those endpoints, in ps, as ``scripts/correlation.tcl`` writes it. A
negative loss is a gain. The last column counts the endpoints that lost more than the
margin.

============  ======  ========  =====  ======  =====  =====  ========
Stage         Margin  Stage     Found  Loss,   Loss,  Loss,  Over the
                      WNS              median  90%    most   margin
============  ======  ========  =====  ======  =====  =====  ========
synthesis     150     -3,962.3  980    498.9   550.2  599.6  906
placement     80      +82.6     980    25.9    79.8   496.3  98
clock tree    40      +46.0     1,000  -6.3    38.9   100.4  96
global route  10      -21.1     1,000  -8.0    19.3   44.0   226
============  ======  ========  =====  ======  =====  =====  ========

The placement margin of 80 ps and the clock-tree margin of 40 ps equal the 90th
percentile of the measured loss (79.8 and 38.9 ps), and both stages ended above their
margins. The global-route margin of 10 ps is half its 90th percentile (19.3 ps), and
the stage ended at -21.1 ps after its repair, so the detailed route and the ECO stage
made up the rest. By the same rule it would be 20 ps; the release keeps 10 ps, which
its routed block met. The synthesis margin bounds nothing that can be measured, since
the synthesis netlist is timed with no wire and its loss is made up by repair at
placement. The placement losses that exceed the margin are mostly at the enables of
the integer map's shadow-copy gates, which placement times with ideal clocks before the
clock-tree stage makes the gates' copies.

Hold is repaired at the clock tree and again at global route, to 20 ps on functional
paths and 5 ps on scan hops, at every corner, and the ECO stage repairs it again to
the same margins. ``scripts/hold_margins.tcl`` followed the FF hold slack of every
endpoint within 50 ps (functional, 1,564) or 20 ps (scan hops, 4,109) after the
clock tree to the ECO result. The functional endpoints lose 0.7 ps in the median,
10.1 ps at the 90th percentile and 27.3 ps at most, and the scan hops 0.4, 1.8 and
12.7 ps, so both margins cover the 90th percentile (design specification, section
10.5). The global-route stage of run r24 ended at -21.2 ps of hold at FF on
its own estimate after its repair. The routed block read -4.1 ps at FF before the ECO
stage and +4.5 ps after it, on the stage's own timing, and sign-off reads +5.0 ps at FF,
+8.7 ps at TT and +12.7 ps at SS, each on a scan hop between shadow copies of the
integer map (``u_map_int.g_shadow[1].copy_q[256]_reg`` to
``u_map_int.g_shadow[0].copy_q[256]_reg/SI`` at FF). The ECO stage's report gives the
hold slack at FF by group as +5.0 ps for ``core_clk`` registers, +11.0 ps for
``ctl_clk`` registers, +4.5 ps at the inputs, +42.0 ps at the outputs and +20.1 ps at
the macro write pins.

8 Not measured
==============

Hold was followed at FF only. The resistance by layer covers
the single-layer segments, and no net's resistance was compared on its own. The ECO
stage estimates its new and changed nets at 1.7 times the plain estimate (design
specification, section 10.3), and that factor was not compared with extraction on
r24. The cause of section 5 was traced on one path only, which the 44 endpoints share
up to the integer map.
