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
those estimates with the extraction of the routed block. It is made on run r17, the
first routed block of the 4:1 floorplan, whose floorplan to detailed route ran at
commit ``54d7665`` and which was signed off without its ECO stage. Run r17 has no ECO
database, so no row of this record covers that stage.

The stage slacks come from ``scripts/correlation.tcl``, run on 2 threads once for each
r17 database at the slow corner and then once to compare the records, as
``make correlation`` runs it. The synthesis netlist is the one from which r17 was
placed, and the routed stage reads the SPEF that the route stage wrote. The per-layer
capacitance is the output of ``make check-rc`` on the finished r17 block. The
resistance by layer, the path and net figures of section 5, the stretched estimates
of section 6 and the hold figures of section 7 were measured for this record in
OpenROAD sessions of their own on the same databases, with one corner in each session.
Paths through the macros rest on their typical-only models, so their slacks are
estimates.

2 Wire RC by layer
==================

The target is that the wire R and C used before routing agree with extraction of the
routed block within 10% on each layer. The capacitance comparison is the project's
own check. Each layer's routed length is multiplied by the layer's figure, and the
product is compared with the ground and coupling capacitance that extraction gives the
same wires. The error is a share of the layer's extracted capacitance. The next table
gives the result on run r17.

=====  ===========  =========  ===========  ===========  =====
Layer  Routed (um)  C (fF/um)  Before (fF)  Routed (fF)  Error
=====  ===========  =========  ===========  ===========  =====
M2     128,139      0.204      26,140.4     25,185.8     +3.8%
M3     199,046      0.189      37,619.7     36,704.0     +2.5%
M4     197,237      0.222      43,786.6     44,207.4     -1.0%
M5     135,356      0.201      27,206.5     28,079.6     -3.1%
M6     158,142      0.234      37,005.2     35,785.7     +3.4%
M7     41,238       0.193      7,958.9      7,973.3      -0.2%
=====  ===========  =========  ===========  ===========  =====

Every layer is within the target. No wire lies outside M2 to M7, and 14.5% of the
extracted capacitance sits in segments that span two layers, which the check shares
out by length.

The project's check does not cover resistance. It was measured on the segments of the
routed r17 block that lie on one layer and contain no via. These hold 36.7% of the
extracted resistance and between 52% (M2) and 89% (M7) of each layer's routed length.
The next table compares their resistance per um with the figures used before routing.

=====  =============  ===============  ===============  ======
Layer  Segments (um)  Before (ohm/um)  Routed (ohm/um)  Error
=====  =============  ===============  ===============  ======
M2     66,235         46.23            29.97            +54.3%
M3     127,429        36.33            31.56            +15.1%
M4     141,482        20.31            18.13            +12.0%
M5     111,320        19.30            19.06            +1.3%
M6     136,846        11.86            11.90            -0.3%
M7     36,785         12.53            12.54            -0.0%
=====  =============  ===============  ===============  ======

The layer resistances are the kit's own. They agree with extraction on M5 to M7 and
are high by 12% to 54% on M2 to M4, so the global-route estimate is slower than the
routed block on nets that run low. Placement and the clock tree use one figure for
every unrouted signal wire instead of the layer table. Its capacitance of 0.2072 fF/um
equals the routed block's mean of 0.2071 fF/um. Its resistance of 32.3 ohm/um is 49%
above the 21.7 ohm/um that the routed layer mix gives with the measured figures above.

3 Setup slack by stage
======================

Each stage was timed at SS with the parasitics and clocks that the stage itself uses,
and every constrained endpoint kept its worst setup slack. The 1,000 endpoints with
the worst routed slack were then followed back through the earlier stages. The next
table gives the figures of run r17 in ps, with the wires that each stage times with.
The last four columns cover those 1,000 endpoints, and "found" is the number of them
that exist at the stage.

============  ============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
Stage         Wires         Clocks      Endpoints  WNS       TNS           Failing  Found  Worst   Median  Mean
============  ============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
synthesis     none          ideal       7,625      -3,962.3  -1,051,503.2  383      995    -846.8  597.7   541.0
placement     placement     ideal       13,426     +64.1     0.0           0        995    +64.1   162.0   159.8
clock tree    placement     propagated  13,714     +43.5     0.0           0        1,000  +43.5   118.6   118.9
global route  global route  propagated  13,714     -171.8    -2,271.9      66       1,000  -171.8  57.9    55.3
route         extracted     propagated  13,714     -65.1     -115.7        6        1,000  -65.1   58.0    56.6
============  ============  ==========  =========  ========  ============  =======  =====  ======  ======  =====

The five endpoints that appear at the clock tree are enable pins of clock-gate copies
that the clock-tree stage creates. The synthesis netlist is timed with no wire and no
buffering, and all of its 383 failing endpoints are loads of two registers that
placement buffers (``u_history.trim_write_reg`` with 324 and
``u_free_int.tail_column[0]_reg`` with 59). The global-route figure is the stage's own
result after its repair and its last incremental global route, which moved cells up
to 35 um.

4 Loss from the clock tree to the route
=======================================

The target is that no endpoint among the 1,000 worst after routing loses more than
60 ps against its slack after the clock tree. The next table gives the loss of run
r17 by bin, at the global-route stage and on the routed block.

===========================  ============  =====
Loss (ps)                    Global route  Route
===========================  ============  =====
gain or none                 5             28
0 to 20                      61            97
20 to 40                     150           106
40 to 60                     209           137
over 60                      575           632
not timed at the clock tree  0             0
===========================  ============  =====

Run r17 fails the target. 632 endpoints lose more than 60 ps, and the largest loss is
227.2 ps at ``u_control.stall_seen[4]_reg/D``, which ``make check-margin`` reads the
same on the finished block. The median loss is 65.0 ps, and 90% of the endpoints lose
100.1 ps or less.

5 Largest losses and their cause
================================

The ten largest losses of run r17 are given in the next table, with each endpoint's
slack in ps at three stages and the share of its routed path delay that is wire delay.

===========================================  ========================================  =====  ======  =====  =====  ====
Endpoint                                     Start point                               Clock  Global  Route  Loss   Wire
                                                                                       tree   route
===========================================  ========================================  =====  ======  =====  =====  ====
``u_control.stall_seen[4]_reg/D``            ``core_reset_reg``                        162.1  -56.4   -65.1  227.2  24%
``u_control.stall_seen[3]_reg/D``            ``core_reset_reg``                        198.3  -26.4   -6.7   205.0  31%
``u_control.stall_seen[1]_reg/D``            ``core_reset_reg``                        208.9  12.2    16.1   192.8  24%
``u_free_int.g_window[0].row_q[51]_reg/D``   ``u_checkpoint.select[0]_reg``            174.6  -171.8  -13.0  187.6  31%
``u_map_int.g_shadow[0].copy_q[247]_reg/D``  ``u_free_int.head_column[0]_reg``         217.2  73.1    49.3   167.8  17%
``u_control.stall_seen[2]_reg/D``            ``core_reset_reg``                        199.2  13.7    31.6   167.6  25%
``u_map_int.g_shadow[1].copy_q[261]_reg/D``  ``u_free_int.g_window[0].row_q[45]_reg``  221.4  -58.5   54.1   167.3  17%
``u_map_int.g_shadow[0].copy_q[261]_reg/D``  ``u_free_int.g_window[0].row_q[45]_reg``  220.0  -60.4   52.9   167.1  17%
``u_map_int.g_shadow[2].copy_q[247]_reg/D``  ``u_free_int.head_column[0]_reg``         217.4  74.0    50.4   167.0  17%
``u_map_int.g_shadow[3].copy_q[247]_reg/D``  ``u_free_int.head_column[0]_reg``         216.5  73.6    50.3   166.2  17%
===========================================  ========================================  =====  ======  =====  =====  ====

Each endpoint's loss was split into the parts of its worst path, the clock-tree path
against the routed one. The next table gives the mean of each part in ps on run r17.
A later launch clock, a slower clock-to-output, slower cells and slower wires add to
the loss, and a later capture clock takes from it. The last two columns count the
paths that run through the same cells, and from the same start point, at both stages.

=================================  =====  ======  ========  ======  =====  =======  =====  =====
Endpoints                          Loss   Launch  Clock to  Cells   Wires  Capture  Same   Same
                                          clock   output                   clock    cells  start
=================================  =====  ======  ========  ======  =====  =======  =====  =====
all 1,000 worst                    62.3   +6.8    -9.0      +7.2    +60.2  +2.0     672    696
loss over 60 ps, 632               81.2   +6.1    -7.1      +17.6   +65.2  +0.2     398    414
loss over 100 ps, 102              132.9  +10.4   -16.1     +77.6   +62.3  +0.7     21     33
loss up to 60 ps, 368              30.0   +7.9    -12.3     -10.6   +51.7  +5.2     274    282
``u_control.stall_seen[4]_reg/D``  227.2  +24.6   +1.5      +104.8  +86.1  -9.2     yes    yes
=================================  =====  ======  ========  ======  =====  =======  =====  =====

The routed clock trees move the launch and capture edges by a few ps on average, so
the loss lies in the data paths and mostly in their wires. The cells slow down because
they drive the larger routed loads, which is most of their share on the largest
losses. On 398 of the 632 endpoints over 60 ps the routed path runs through exactly
the cells of the clock-tree path. On those paths the wire capacitance of the whole
path is 1.18 times the estimate in the median (1.16 to 1.31 from the 10th to the 90th
percentile, 1.33 at most), and the routed length is 1.14 times the Steiner length
(1.09 to 1.25). On the other 234 the routed worst path is not the clock-tree stage's
worst path, and 166 of them run through a net that the global-route repair created.

The nets on the paths of the 632 endpoints were then compared one by one where the net
has the same pins in both databases, which holds for 1,185 of them. The Steiner length
is the estimate's wire capacitance over the 0.2072 fF/um of an unrouted signal wire.
The next table gives each group's routed nets against their estimate on run r17, as
ratios of capacitance and of length.

==============  ====  ======  ======  ====  =======  =======  =========
Steiner length  Nets  C, sum  C,      C,    Length,  Length,  C per um,
                              median  90%   median   90%      routed
==============  ====  ======  ======  ====  =======  =======  =========
under 25 um     981   1.07    1.00    1.44  1.00     1.38     +19.6%
25 to 50 um     96    1.15    1.07    1.37  1.05     1.22     +11.7%
50 to 100 um    84    1.30    1.19    1.66  1.11     1.57     +4.6%
over 100 um     24    1.26    1.23    1.45  1.12     1.34     +5.5%
==============  ====  ======  ======  ====  =======  =======  =========

The 108 nets over 50 um carry 1.29 times the estimate's wire capacitance in all, 1.20
times in the median and up to 4.01 times, while their capacitance per routed um is
only 4.9% above the estimate's. Their routed wire is therefore longer than the Steiner
tree, by 11% in the median and by more than 30% on 28 of them. Short nets carry more
capacitance per um, from vias and pin access, but little capacitance in all. The
largest detour is ``net20339`` on the path to ``u_free_int.g_window[0].row_q[51]_reg/D``,
which runs west at y = 19 um along the store macros. Its Steiner length is 81 um and
its routed length 348 um (16.8 fF to 67.5 fF), and its wire delay is 257 ps.

The worst endpoint shows the cause most plainly, because its path has the same cells
at both stages. The next table gives the nets of its path that are longer than 20 um,
each figure written as the clock-tree estimate to the routed extraction of run r17.

================  ============  ============  ===========  ===============
Driver            Net           Wire C (fF)   Length (um)  Wire delay (ps)
================  ============  ============  ===========  ===============
``place24577/Y``  ``net24575``  21.4 to 34.4  103 to 151   18 to 24
``_70502_/Y``     ``_30152_``   17.5 to 24.5  84 to 107    22 to 43
``place21281/Y``  ``net21279``  17.1 to 16.3  83 to 85     25 to 21
``place20954/Y``  ``net20952``  18.5 to 17.8  89 to 90     18 to 15
``place20953/Y``  ``net20951``  25.2 to 31.6  122 to 150   46 to 77
``place17885/Y``  ``net17883``  9.8 to 11.4   47 to 51     4 to 10
``_76704_/Y``     ``_06231_``   4.5 to 10.6   22 to 47     2 to 7
``place17814/Y``  ``net17812``  19.3 to 29.3  93 to 126    30 to 62
``place17813/Y``  ``net17811``  15.4 to 14.8  74 to 76     19 to 12
================  ============  ============  ===========  ===============

The path's wire delay rises from 184 ps to 270 ps and its cell delay from 726 ps to
830 ps, and its launch clock arrives 24.6 ps later. The nets that gain 1.2 to 2.4 times
their capacitance are those whose routed length exceeds the Steiner length. Nets routed
at their Steiner length, mostly on M4 to M6, keep their capacitance and get faster,
because the estimate takes the kit's average resistance for them.

6 Stretched estimate on the r17 tree
====================================

The flow library now stretches every unrouted signal wire over its Steiner length
(design specification, section 10.3). To choose the factor, the r17 clock-tree
database was timed again with each stretch and compared with the same routed block.
These are timing runs of one database, not flow runs, since the clock-tree repair of
r17 saw the plain estimate. The next table gives the result, with the loss counted
among the 1,000 worst routed endpoints.

=======  ==========  ==============  =========  =======  =========
Stretch  Clock-tree  Failing at the  Loss over  Gain or  Largest
         WNS (ps)    clock tree      60 ps      none     loss (ps)
=======  ==========  ==============  =========  =======  =========
1.0      +43.5       0               632        28       227.2
1.15     -39.7       92              60         520      140.8
1.2      -73.5       182             20         855      124.7
1.3      -146.5      819             1          955      92.4
=======  ==========  ==============  =========  =======  =========

At 1.3 one endpoint loses more than 60 ps, ``u_free_int.g_window[0].row_q[51]_reg/D``
with the detour of section 5, and the clock-tree stage sees 955 of the 1,000 worst
endpoints slower than routing leaves them.

7 Margins used by the run
=========================

The setup margins were set as estimates in the first revision of the flow library,
before any block was placed, and none has yet been derived from a measured figure.
The next table gives, for each margin, the stage's own result on run r17 and the loss
from that stage to the routed block among the 1,000 worst routed endpoints, in ps. The
last column counts the endpoints that lost more than the margin.

============  ======  ========  =====  ======  =====  =====  ========
Stage         Margin  Stage     Found  Loss,   Loss,  Loss,  Over the
                      WNS              median  90%    most   margin
============  ======  ========  =====  ======  =====  =====  ========
synthesis     150     -3,962.3  995    545.7   580.2  730.8  954
placement     80      +64.1     995    106.6   147.8  266.2  754
clock tree    40      +43.5     1,000  65.0    100.1  227.2  769
global route  10      -171.8    1,000  1.8     18.8   52.2   274
============  ======  ========  =====  ======  =====  =====  ========

The synthesis margin bounds nothing that can be measured, because the synthesis
netlist is timed with no wire and its loss is made up by repair at placement. The
placement margin has to carry the clock tree as well, and the 1,000 worst endpoints
lose 41.1 ps from placement to the clock tree in the median. The clock-tree margin is
used one and a half times over in the median, which is the miss of section 4. The
routing margin covers the detailed route against the global route in the median, and
448 of the 1,000 endpoints gain from global route to route, by up to 159.8 ps.

Hold is repaired at the clock tree and again at global route, to 20 ps on functional
paths and 5 ps on scan hops, at every corner. The next table follows the FF hold slack
of run r17 from the global-route stage, on its own estimate after its repair, to the
routed block. It counts the endpoints within 50 ps (functional) or 20 ps (scan inputs)
at global route, and its slacks and losses are in ps.

===========  ======  ========  ============  ======  ========  ======  =====
Endpoints    Margin  Near the  Worst at      Worst   Below 0,  Loss,   Loss,
                     margin    global route  routed  routed    median  most
===========  ======  ========  ============  ======  ========  ======  =====
functional   20      1,663     +10.4         +4.5    0         2.6     18.3
scan inputs  5       4,073     -6.5          -8.5    28        0.8     15.2
===========  ======  ========  ============  ======  ========  ======  =====

The functional margin held on r17. The scan margin was already missed at the end of
the global-route stage, whose last incremental route moved cells after the hold
repair, and the detailed route took up to 15.2 ps more. Sign-off's own extraction of
the finished block counts 29 scan hops below 0 ps at FF.

8 Not measured
==============

No ECO stage ran on r17, so its estimate and margin have no record here. Hold was
compared at FF only. The resistance by layer covers the single-layer segments, and no
net's resistance was compared on its own.
