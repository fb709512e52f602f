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
those estimates with the extraction of the routed block on run r29, the release run.
Run r29 is one ``make signoff`` of commit ``d269916`` on 8 threads pinned to eight
cores, from an empty build folder in a clean clone.

Against the previous release run r24 (commit ``38488bb``), only the global-route
stage changed. It gives the router no critical nets (run r27), its layer table takes
the extracted resistance of M2, M3 and M4, and it repairs on its first route's
parasitics and then routes the whole block again in full (run r28). Placement and the
clock tree use the unrouted signal figures, and their slack records equal r24's
endpoint by endpoint.

The stage slacks come from ``scripts/correlation.tcl``, run once for each database of
r29 at the slow corner and then once to compare the records, as
``make correlation`` runs it. The routed and ECO stages read the SPEF that each stage
wrote. The per-layer capacitance and resistance are the output of
``scripts/check_rc.tcl`` on the finished block, as ``make check-rc`` runs it in
``make signoff``. Paths through the macros rest on their typical-only models, so
their slacks are estimates.

The tables below keep release 1.0's figures (run r29). For release 1.1 (run r34) the
same scripts were run on its build: its loss of setup slack by stage is in the design
specification, section 10.4, its hold slack by stage in section 10.5, and the rest in
the run record of r34. On r34 no endpoint among the 1,000 worst loses more than 60 ps
from the clock tree (the most 29.0 ps in the correlation script, 28.9 ps in
``check_margin``), and the extracted capacitance is within 2.5% and the resistance
within 1.3% of the estimates on every layer; the other sections were not made again on
r34.

For release 1.2 (run r36) the own checks of ``make signoff`` give the largest loss from
the clock tree among the 1,000 worst endpoints as 53.0 ps in ``check_margin``, at
``u_map_int.g_shadow[3].copy_q[188]_reg/D``, and the extracted capacitance within 2.6%
and the resistance within 1.3% on every layer. The correlation and hold scripts were
run on r36's build after the release: its loss of setup slack by stage is in the
design specification, section 10.4, its hold slack by stage in section 10.5, and its
clock spread by level in section 8.4 and the run r36 record. The other sections were
not made again on r36.

2 Wire RC by layer
==================

The target is that the wire R and C used before routing agree with extraction of the
routed block within 10% on each layer. The check multiplies each layer's routed length
by the layer's figure and compares the product with the ground and coupling
capacitance that extraction gives the same wires. The error is a share of the layer's
extracted capacitance. The next table gives the result on run r29.

=====  ===========  =========  ===========  ===========  =====
Layer  Routed (um)  C (fF/um)  Before (fF)  Routed (fF)  Error
=====  ===========  =========  ===========  ===========  =====
M2     134,221      0.204      27,381.0     26,655.1     +2.7%
M3     204,294      0.189      38,611.6     37,904.6     +1.9%
M4     204,992      0.222      45,508.3     46,489.0     -2.1%
M5     136,710      0.201      27,478.7     28,239.8     -2.7%
M6     174,236      0.234      40,771.2     40,005.2     +1.9%
M7     44,534       0.193      8,595.1      8,700.2      -1.2%
=====  ===========  =========  ===========  ===========  =====

Every layer is within the target for capacitance. No wire lies outside M2 to M7, and
13.9% of the extracted capacitance sits in segments that span two layers, which the
check shares out by length.

Resistance is compared on the routed segments that lie on one layer and contain no
via, since a via's resistance belongs to no layer. They hold between 52% (M2) and 90%
(M7) of each layer's routed length. The next table compares their resistance per um
with the figures used before routing on run r29.

=====  =============  ===============  ===============  ======  ======
Layer  Segments (um)  Before (ohm/um)  Routed (ohm/um)  Error   Check
=====  =============  ===============  ===============  ======  ======
M2     69,988         29.96            29.96            -0.0%   pass
M3     131,407        31.55            31.55            -0.0%   pass
M4     150,307        18.13            18.12            +0.0%   pass
M5     115,026        19.30            19.05            +1.3%   pass
M6     154,656        11.86            11.90            -0.3%   pass
M7     40,095         12.53            12.53            -0.0%   pass
=====  =============  ===============  ===============  ======  ======

Run r29 meets the target for resistance on every layer, and ``make check-rc`` passes.
The figures of M2, M3 and M4 are those that extraction gave the routed r24 block, and
the kit's own figures (46.23, 36.33 and 20.31 ohm/um) lay 54.3%, 15.1% and 12.0%
above extraction there. M5 to M7 keep the kit's figures. The routed figures of r29
equal those of runs r17, r18 and r24 within 0.01 ohm/um.

Three runs took the extracted figures before r29 and failed. Run r19, on the stacked
free-list floorplan, ended its global route with 40 overflow and its routed block at
-70.6 ps. Run r25 routed r24's clock-tree database once with them. The global router
ranks its critical nets by slack, so it chose other nets, and the estimate read
-82.2 ps against -7.1 ps with the kit's figures. Run r27 gave the router no critical
nets, after which the route was the same with either table and the first route had
no overflow and +46.9 ps. Its repair and incremental route then ended the stage at
-40.1 ps with 3 overflow. Run r28 replaced the incremental route by a second full
route after the repair, on the same clock-tree database, and the stage ended with no
overflow at +35.8 ps. Run r29 is the first full run with these changes.

Placement and the clock tree use one figure for every unrouted signal wire instead of
the layer table, stretched by 1.3 over the Steiner length. Its capacitance of
0.2072 fF/um is 0.9% below the routed block's mean of 0.2091 fF/um. Its resistance of
32.3 ohm/um is 50% above the 21.6 ohm/um that the routed layer mix gives with the
measured figures above. This figure is the kit's average and was not changed.

3 Setup slack by stage
======================

Each stage was timed at SS with the parasitics and clocks that the stage itself uses,
and every constrained endpoint kept its worst setup slack. The 1,000 endpoints with
the worst slack after the ECO stage were then followed back through the earlier
stages. The next table gives the figures of run r29 in ps. The last four columns cover
those 1,000 endpoints, and "found" is the number of them that exist at the stage.

============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
Stage         Wires           Clocks      Endpoints  WNS       TNS           Failing  Found  Worst   Median  Mean
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
synthesis     none            ideal       7,625      -3,962.3  -1,051,503.2  383      982    -846.8  597.7   506.3
placement     placement, 1.3  ideal       13,426     +82.6     0.0           0        982    +82.6   146.3   146.7
clock tree    placement, 1.3  propagated  13,877     +46.0     0.0           0        1,000  +46.0   108.6   111.8
global route  global route    propagated  13,877     +35.8     0.0           0        1,000  +35.8   144.5   142.3
route         extracted       propagated  13,877     +42.1     0.0           0        1,000  +42.1   135.3   131.6
ECO           extracted       propagated  13,877     +42.5     0.0           0        1,000  +42.5   135.1   131.4
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====

The endpoints that appear at the clock tree are enable pins of clock-gate copies that
the clock-tree stage creates. The ECO stage of r29 split no clock leaf, so it adds no
endpoint. The synthesis netlist is timed with no wire and no buffering, and all of its
383 failing endpoints are loads of two registers that placement buffers
(``u_history.trim_write_reg`` with 324 and ``u_free_int.tail_column[0]_reg`` with 59).
The global-route figure is the stage's own result after its repair and second full
route, with no failing endpoint. The ECO stage's own report, timed with the slow and
fast corners together, also reads +42.5 ps. On r24 the global route ended at
-21.1 ps with 8 failing endpoints, and the ECO result was +9.3 ps.

4 Loss from the clock tree to the routed block
==============================================

The target is that no endpoint among the 1,000 worst after routing loses more than
60 ps against its slack after the clock tree. The next table gives the loss of run r29
by bin at the global-route stage, the detailed route and the ECO result, among the
1,000 worst endpoints of the ECO result.

===========================  ============  =====  ===
Loss (ps)                    Global route  Route  ECO
===========================  ============  =====  ===
gain or none                 846           721    723
0 to 20                      69            124    124
20 to 40                     30            120    119
40 to 60                     53            27     26
over 60                      2             8      8
not timed at the clock tree  0             0      0
===========================  ============  =====  ===

Run r29 fails the target. 8 endpoints lose more than 60 ps, and the largest loss is
71.4 ps at ``u_map_int.g_shadow[3].copy_q[236]_reg/D``. ``make check-margin``, which
extracts the finished block itself, reads the same 8 endpoints and the same largest
loss. The median endpoint gains 21.9 ps, and 90% of the endpoints lose 27.5 ps or
less. Run r24 left 44 endpoints over 60 ps with a largest loss of 100.4 ps, and runs
r22 and r18 left 1 and 63.

5 Largest losses and their cause
================================

The ten largest losses of run r29 are given in the next table, with each endpoint's
start point after the ECO stage, its slack in ps at four stages and the share of its
path delay after the ECO stage that is wire delay. The ``u_free_int.`` prefix of the
head-column start points is left out.

===========================================  ==============================  =====  ======  =====  =====  ====  ====
Endpoint                                     Start point                     Clock  Global  Route  ECO    Loss  Wire
                                                                             tree   route
===========================================  ==============================  =====  ======  =====  =====  ====  ====
``u_map_int.g_shadow[3].copy_q[236]_reg/D``  ``head_column[5]_reg``          196.2  149.6   122.7  124.8  71.4  28%
``u_map_int.g_shadow[0].copy_q[236]_reg/D``  ``head_column[5]_reg``          196.2  151.1   124.0  126.1  70.1  28%
``u_map_int.g_shadow[1].copy_q[236]_reg/D``  ``head_column[5]_reg``          196.0  150.1   124.3  126.2  69.7  28%
``u_map_int.g_shadow[2].copy_q[236]_reg/D``  ``head_column[5]_reg``          196.0  150.1   124.8  126.9  69.1  28%
``u_map_int.g_shadow[1].copy_q[254]_reg/D``  ``head_column[5]_reg``          188.8  144.5   118.3  120.3  68.6  28%
``u_map_int.g_shadow[0].copy_q[254]_reg/D``  ``head_column[3]_reg``          188.6  145.4   119.2  121.1  67.5  30%
``u_map_int.g_shadow[3].copy_q[254]_reg/D``  ``head_column[3]_reg``          190.2  146.9   122.1  123.6  66.6  30%
``u_map_int.g_shadow[2].copy_q[254]_reg/D``  ``head_column[3]_reg``          189.6  146.1   121.7  123.2  66.4  30%
``u_store_sram0.sram/wd_in[80]`` (estimate)  ``u_checkpoint.select[2]_reg``  194.5  114.4   137.6  138.4  56.2  17%
``u_map_int.g_entry[22].entry_q[4]_reg/D``   ``head_column[5]_reg``          160.4  133.0   106.8  107.3  53.1  25%
===========================================  ==============================  =====  ======  =====  =====  ====  ====

All 8 endpoints over 60 ps start at the head column of the integer free list and end
at the four shadow copies of bits 236 and 254 of the integer map. The ECO record
gives ``head_column[5]_reg`` as the worst start point of five and
``head_column[3]_reg`` of three, and the global-route and routed records give
``head_column[5]_reg`` for all eight. None of them loses more than 60 ps at the global
route. In the median they lose 44.7 ps from the clock tree to the global route,
26.0 ps more in the detailed route, and gain 2.0 ps in the ECO stage. Their paths
carry 28% to 30% wire delay, against 13% in the median of the 1,000 worst. Of the
34 endpoints that lose more than 40 ps, 32 start at the same two head-column
registers.

The worst path was traced in OpenROAD sessions of its own on r29's clock-tree,
global-route and ECO databases at SS, each with the parasitics of its record. Launch
and capture clocks move alike, and the whole loss is data-path delay, 979.4 ps at the
clock tree, 1,028.1 ps at the global route and 1,051.8 ps after the ECO stage. The
tags run west from the head column's buffer ``place33929`` (x = 212.5 um) along
y = 54.5 um through a chain of placement buffers. The largest share, 46.4 ps, falls
on the net from ``place26115`` (x = 188.9 um) to ``place26114`` (x = 113.9 um), which
spans 75 um from east to west.
It is routed in 144 um, 68 um of that on the vertical layers M3, M5 and M7. Its load
grows from 21.3 fF in the clock-tree estimate to 33.5 fF at the global route and
31.9 fF after extraction, and the delay to and through ``place26114`` from 72.6 ps
to 121.7 and 119.0 ps. The global route therefore already holds this detour. The
further 23.7 ps from the global route to the ECO result is spread over the path, most
of it after ``place33929`` (15.0 ps), which drives 41 loads, and after
``place26112`` (10.6 ps).

On run r24 the losses were traced in OpenROAD sessions of their own on r24's
databases, one corner in each (run r25). There all 44 endpoints over 60 ps started
at ``u_free_int.head_column[5]_reg``, and they lost 107.6 ps in the median from the
clock tree to the global route. The head column sits at x = 212 um in the south of
the centre, and its tags run west to the integer map at x = 42 um through a chain of
placement buffers along y = 53 um. On the worst r24 path the net from ``place26127``
(x = 189.8 um) to ``place26126`` (x = 115.1 um) spanned 75 um from east to west. It
was routed in 156 um, 80 um of that on the vertical layers M3, M5 and M7, and
extraction gave it 87.3 ps of wire delay and a 262 ps slew at its load, against
29.2 ps in the clock-tree estimate. The r24 global route's only horizontal overflow
lay in the same band (y = 53.0 to 53.6 um), a few microns north of the store macros'
top edge (y = 49.0 um). Runs r25 and r26 showed that the global router's choice of
critical nets decided which nets detoured there, and the global-route stage of r29
gives the router no critical nets.

The worst r29 path therefore shows the r24 detour again, on the same chain of buffers
a few microns north of the store macros' top edge, with less delay on it. The global
route of r29 already holds the detour, and no endpoint loses more than 60 ps there.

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
from r17's 632 to 63. On run r29 the median endpoint among the 1,000 worst gains
21.9 ps from the clock tree to the finished block (6.3 ps on r24), so the stretched
estimate is pessimistic on the typical path, and the losses that remain lie on the
head-to-map paths of section 5.

7 Margins used by the run
=========================

The setup margins are set so that each stage's margin covers the loss to the finished
block at the 90th percentile of the 1,000 worst endpoints. The next table gives, for
each margin, the stage's own WNS on run r29 and the loss from that stage to the ECO
result among those endpoints, in ps, as ``scripts/correlation.tcl`` writes it. A
negative loss is a gain. The last column counts the endpoints that lost more than the
margin.

============  ======  ========  =====  ======  =====  =====  ========
Stage         Margin  Stage     Found  Loss,   Loss,  Loss,  Over the
                      WNS              median  90%    most   margin
============  ======  ========  =====  ======  =====  =====  ========
synthesis     150     -3,962.3  982    467.9   514.4  587.2  890
placement     80      +82.6     982    11.3    70.0   131.4  78
clock tree    40      +46.0     1,000  -21.9   27.5   71.4   34
global route  10      +35.8     1,000  11.3    37.9   57.7   538
============  ======  ========  =====  ======  =====  =====  ========

On run r24 the placement and clock-tree margins of 80 and 40 ps equalled the 90th
percentile of the loss (79.8 and 38.9 ps). The margins are frozen for this release,
and every stage of r29 ended above its margin. On r29 the placement and clock-tree
margins cover the 90th percentile (70.0 and 27.5 ps) with 10 and 12.5 ps to spare,
and by the same rule they would be 70 and 30 ps. The global-route estimate now reads
faster than the routed block, and the median endpoint loses 11.3 ps from the global
route to the ECO result. Its 90th percentile of 37.9 ps is well above the margin of
10 ps, and by the rule the margin would be 40 ps. The release keeps 10 ps, which its
routed block met with +42.5 ps.

The synthesis margin bounds nothing that can be measured, since the synthesis netlist
is timed with no wire and its loss is made up by repair at placement. Of the 78
placement losses that exceed the margin, 49 are at write-data pins of the store macro
``u_store_sram0``, whose slacks are estimates. Another 26 are at registers of the
integer map, and 3 at clock-gate enables, which placement times with ideal clocks.

Hold is repaired at the clock tree and again at global route, to 20 ps on functional
paths and 5 ps on scan hops, at every corner, and the ECO stage repairs it again to
the same margins. ``scripts/hold_margins.tcl`` followed the FF hold slack of every
endpoint within 50 ps (functional, 1,564) or 20 ps (scan hops, 4,109) after the
clock tree to the ECO result of r29. The functional endpoints lose 0.8 ps in the
median, 9.6 ps at the 90th percentile and 28.7 ps at most, and the scan hops 0.5, 2.1
and 13.9 ps, so both margins cover the 90th percentile (design specification, section
10.5). The same count from the global-route records, for the endpoints within the
same windows there, gives 6.3 ps at the 90th percentile and 17.1 ps at most for the
functional endpoints (1,635) and 1.8 and 10.9 ps for the scan hops (4,118).

The global-route stage of run r29 ended at -3.9 ps of hold at FF on its own estimate
after its repair (-13.8 ps after its first route, and -21.2 ps on r24). On the ECO
stage's own timing the routed block read -16.0 ps at FF (at the inputs), +3.4 ps
after the stage's first pass and +4.9 ps after its second. The ECO stage's report
gives the hold slack at FF by group as +4.9 ps for ``core_clk`` registers, +8.2 ps
for ``ctl_clk`` registers, +5.1 ps at the inputs, +41.3 ps at the outputs and
+19.7 ps at the macro write pins. Sign-off reads +4.9 ps at FF, +9.5 ps at TT and
+15.9 ps at SS, each on a scan hop (``u_history.read_pointer[7]_reg`` to
``u_history.read_pointer[6]_reg/SI`` at FF).

8 Not measured
==============

Hold was followed at FF only. The resistance by layer covers the single-layer
segments, and no net's resistance was compared on its own. The ECO stage estimates
its new and changed nets at 1.7 times the plain estimate (design specification,
section 10.3), and that factor was not compared with extraction on r29. The nets of
The cause of section 5 was traced on r29's worst path only, and the other seven
endpoints over 60 ps were not followed. The spread loss from the global route to the
detailed route was not followed net by net. The margins that r29's measurements
suggest were not tried in a run.
