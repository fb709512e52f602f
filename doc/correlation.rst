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
those estimates with the extraction of the routed block. It is made on run r18, the
first ``make signoff`` of the 4:1 floorplan, built on 8 threads from an empty build
folder in a clean clone. Synthesis to the detailed route ran at commit ``874aaea``,
the first with the wire stretch of 1.3. The ECO stage and every step after it ran at
commit ``477239a``, whose ECO stage repairs the routed block and then routes every net
again from the incremental global route. Every table is from run r18 unless it names
another run.

The block of the head's flow is that of run r23. Its own-check figures are in its
record: capacitance before routing within -3.7% to +2.7% of extraction on M2 to M7,
the resistance of M2 to M4 as in r18, and 44 of the 1,000 worst endpoints losing more
than 60 ps from the clock tree, the most 100.4 ps. The per-stage tables below have not
been made again on r23.

The stage slacks come from ``scripts/correlation.tcl``, run on 2 threads once for each
r18 database at the slow corner and then once to compare the records, as
``make correlation`` runs it. The routed and ECO stages read the SPEF that each stage
wrote. The per-layer capacitance and resistance are the output of
``scripts/check_rc.tcl``, run on 2 threads on the finished r18 block as
``make check-rc`` runs it, and the check in ``make signoff`` gave the same figures.
The share of resistance that the check compares, the path and net figures of section 5
and the hold figures of section 7 were measured for this record in OpenROAD sessions
of their own on the same databases, with one corner in each session. Paths through the
macros rest on their typical-only models, so their slacks are estimates.

2 Wire RC by layer
==================

The target is that the wire R and C used before routing agree with extraction of the
routed block within 10% on each layer. The project's check multiplies each layer's
routed length by the layer's figure and compares the product with the ground and
coupling capacitance that extraction gives the same wires. The error is a share of the
layer's extracted capacitance. The next table gives the result on run r18.

=====  ===========  =========  ===========  ===========  =====
Layer  Routed (um)  C (fF/um)  Before (fF)  Routed (fF)  Error
=====  ===========  =========  ===========  ===========  =====
M2     133,949      0.204      27,325.5     26,482.2     +3.2%
M3     205,746      0.189      38,885.9     37,940.2     +2.5%
M4     199,084      0.222      44,196.6     44,674.9     -1.1%
M5     131,642      0.201      26,460.1     26,848.1     -1.4%
M6     160,563      0.234      37,571.7     36,069.4     +4.2%
M7     35,712       0.193      6,892.5      6,720.2      +2.6%
=====  ===========  =========  ===========  ===========  =====

Every layer is within the target for capacitance. No wire lies outside M2 to M7, and
14.4% of the extracted capacitance sits in segments that span two layers, which the
check shares out by length.

The check compares resistance on the routed segments that lie on one layer and contain
no via, since a via's resistance belongs to no layer. These hold 36.8% of the
extracted resistance and between 52% (M2) and 88% (M7) of each layer's routed length.
The next table compares their resistance per um with the figures used before routing
on run r18.

=====  =============  ===============  ===============  ======  ======
Layer  Segments (um)  Before (ohm/um)  Routed (ohm/um)  Error   Check
=====  =============  ===============  ===============  ======  ======
M2     70,178         46.23            29.97            +54.3%  fail
M3     133,259        36.33            31.56            +15.1%  fail
M4     143,477        20.31            18.13            +12.0%  fail
M5     108,168        19.30            19.06            +1.3%   pass
M6     139,541        11.86            11.90            -0.3%   pass
M7     31,486         12.53            12.54            -0.1%   pass
=====  =============  ===============  ===============  ======  ======

Run r18 misses the target for resistance on M2, M3 and M4, so ``make check-rc`` fails.
The layer resistances are the kit's own. They agree with extraction on M5 to M7 and
are high by 12% to 54% on M2 to M4, so the global-route estimate is slower than the
routed block on nets that run low. The measured figures equal those of run r17 to
within 0.01 ohm/um.

Run r19 took the routed figures above for M2, M3 and M4. On r18's clock-tree database
its global-route stage then read +8.2 ps before repair, against r18's -243.8 ps, but
the global route ended with 40 overflow on M6 and M7, and the routed block read
-70.6 ps against r18's -3.3 ps. The kit's figures were therefore kept for the release.

Placement and the clock tree use one figure for every unrouted signal wire instead of
the layer table, stretched by 1.3 over the Steiner length. Its capacitance of
0.2072 fF/um is 0.5% above the routed block's mean of 0.2062 fF/um. Its resistance of
32.3 ohm/um is 48% above the 21.9 ohm/um that the routed layer mix gives with the
measured figures above.

3 Setup slack by stage
======================

Each stage was timed at SS with the parasitics and clocks that the stage itself uses,
and every constrained endpoint kept its worst setup slack. The 1,000 endpoints with
the worst slack after the ECO stage were then followed back through the earlier
stages. The next table gives the figures of run r18 in ps, with the wires that each
stage times with. The last four columns cover those 1,000 endpoints, and "found" is
the number of them that exist at the stage.

============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
Stage         Wires           Clocks      Endpoints  WNS       TNS           Failing  Found  Worst   Median  Mean
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====
synthesis     none            ideal       7,625      -3,962.3  -1,051,503.2  383      958    -846.8  597.7   506.0
placement     placement, 1.3  ideal       13,426     +20.6     0.0           0        958    +20.6   141.5   144.9
clock tree    placement, 1.3  propagated  13,723     -17.2     -24.7         2        1,000  -17.2   104.0   104.3
global route  global route    propagated  13,723     -80.5     -139.6        9        1,000  -80.5   93.1    90.0
route         extracted       propagated  13,723     -3.2      -5.1          2        1,000  -3.2    110.1   104.1
ECO           extracted       propagated  13,732     +16.0     0.0           0        1,000  +16.0   111.5   106.9
============  ==============  ==========  =========  ========  ============  =======  =====  ======  ======  =====

The 42 endpoints that appear at the clock tree are enable pins of clock-gate copies
that the clock-tree stage creates, and the 9 that appear in the ECO stage belong to
the copies with which it splits clock leaves. The synthesis netlist is timed with no
wire and no buffering, and all of its 383 failing endpoints are loads of two registers
that placement buffers (``u_history.trim_write_reg`` with 324 and
``u_free_int.tail_column[0]_reg`` with 59). The two endpoints that fail at the clock
tree are input paths from ``brs_ckpt[0]`` and ``rdr_ckpt[0]`` to the control unit's
error flags. The global-route figure is the stage's own result after its repair, and
every one of its 9 failing endpoints is a path from ``u_free_int.head_column[5]_reg``
to the integer map. The ECO stage's own report, timed in a session with the slow and
fast corners together, reads +12.6 ps.

4 Loss from the clock tree to the routed block
==============================================

The target is that no endpoint among the 1,000 worst after routing loses more than
60 ps against its slack after the clock tree. The next table gives the loss of run r18
by bin at the global-route stage, the detailed route and the ECO result, among the
1,000 worst endpoints of the ECO result.

===========================  ============  =====  ===
Loss (ps)                    Global route  Route  ECO
===========================  ============  =====  ===
gain or none                 319           611    650
0 to 20                      358           152    132
20 to 40                     139           88     104
40 to 60                     55            72     51
over 60                      129           77     63
not timed at the clock tree  0             0      0
===========================  ============  =====  ===

Run r18 fails the target. 63 endpoints lose more than 60 ps, and the largest loss is
104.2 ps at ``u_map_int.g_entry[7].entry_q[1]_reg/D``. ``make check-margin``, which
extracts the finished block itself, reads the same 63 endpoints and the same largest
loss. The median endpoint gains 10.0 ps, and 90% of the endpoints lose 44.2 ps or
less. Among the 1,000 worst endpoints of the detailed route before the ECO stage, 87
lose more than 60 ps, the most 140.9 ps at ``u_map_int.g_entry[25].entry_q[1]_reg/D``.

5 Largest losses and their cause
================================

The ten largest losses of run r18 are given in the next table, with each endpoint's
slack in ps at four stages and the share of its path delay after the ECO stage that is
wire delay.

===========================================  =================================  =====  ======  =====  =====  =====  ====
Endpoint                                     Start point                        Clock  Global  Route  ECO    Loss   Wire
                                                                                tree   route
===========================================  =================================  =====  ======  =====  =====  =====  ====
``u_map_int.g_entry[7].entry_q[1]_reg/D``    ``u_free_int.head_column[5]_reg``  120.3  -80.5   -3.2   16.0   104.2  18%
``u_map_int.g_entry[18].entry_q[2]_reg/D``   ``u_free_int.head_column[3]_reg``  122.6  23.8    23.0   29.9   92.6   15%
``u_map_int.g_shadow[0].copy_q[173]_reg/D``  ``u_free_int.head_column[3]_reg``  170.9  68.6    71.0   78.6   92.2   16%
``u_map_int.g_shadow[1].copy_q[173]_reg/D``  ``u_free_int.head_column[3]_reg``  169.2  69.6    70.8   77.5   91.7   16%
``u_map_int.g_shadow[1].copy_q[218]_reg/D``  ``u_free_int.head_column[3]_reg``  159.2  61.2    63.0   68.0   91.3   16%
``u_map_int.g_shadow[1].copy_q[227]_reg/D``  ``u_free_int.head_column[3]_reg``  157.7  60.7    59.7   66.6   91.0   16%
``u_map_int.g_shadow[2].copy_q[173]_reg/D``  ``u_free_int.head_column[3]_reg``  169.8  67.9    72.6   78.7   91.0   16%
``u_map_int.g_shadow[3].copy_q[173]_reg/D``  ``u_free_int.head_column[3]_reg``  168.6  68.8    70.7   77.8   90.8   16%
``u_map_int.g_shadow[0].copy_q[218]_reg/D``  ``u_free_int.head_column[3]_reg``  160.3  61.2    65.5   70.3   90.0   16%
``u_map_int.g_shadow[0].copy_q[227]_reg/D``  ``u_free_int.head_column[3]_reg``  158.4  60.8    62.3   68.8   89.6   16%
===========================================  =================================  =====  ======  =====  =====  =====  ====

Every one of the 63 endpoints over 60 ps starts at a register of the integer free
list's head column and ends in the integer map, 13 at its entries and 50 at its shadow
copies. These tag write paths run from the head column near x = 240 um to the map near
x = 80 um, past the free-list and store macros. 62 of the 63 already lose more than
60 ps at the global-route stage. In the median they lose 79.8 ps from the clock tree
to global route, gain 18.2 ps in the detailed route and lose 15.3 ps in the ECO
stage's second route.

Each endpoint's loss was split into the parts of its worst path, the clock-tree path
against the path after the ECO stage. The next table gives the mean of each part in ps
on run r18. A later launch clock, a slower clock-to-output, slower cells and slower
wires add to the loss, and a later capture clock takes from it. The last two columns
count the paths that run through the same cells, and from the same start point, at
both stages. Only the worst endpoint loses more than 100 ps.

============================================  =====  ======  ========  =====  =====  =======  =====  =====
Endpoints                                     Loss   Launch  Clock to  Cells  Wires  Capture  Same   Same
                                                     clock   output                  clock    cells  start
============================================  =====  ======  ========  =====  =====  =======  =====  =====
all 1,000 worst                               -2.6   -24.4   -6.2      -8.2   +11.3  -24.7    383    525
loss over 60 ps, 63                           75.6   -22.5   -2.0      +31.6  +44.9  -23.1    37     50
loss up to 60 ps, 937                         -7.8   -24.5   -6.5      -10.8  +9.0   -24.8    346    475
``u_map_int.g_entry[7].entry_q[1]_reg/D``     104.2  -22.8   -2.4      +68.9  +38.3  -20.7    no     yes
============================================  =====  ======  ========  =====  =====  =======  =====  =====

The routed clock trees arrive about 24 ps earlier than their estimate at both ends of
a path, so they leave the loss nearly unchanged. The estimate takes M5's figures for
unrouted clock wires, and the trees are routed on M6 and M7. Over the 1,000 worst
endpoints the wires lose 11.3 ps and the cells gain 8.2 ps in the mean, so the
stretched estimate is close on average. The 63 endpoints over 60 ps lose 44.9 ps in
their wires and 31.6 ps in their cells, which drive the larger routed loads. On 37 of
them the routed path runs through exactly the cells of the clock-tree path. On those
paths the wire capacitance of the whole path is 1.06 times the stretched estimate in
the median (1.04 to 1.10 from the 10th to the 90th percentile, 1.11 at most), and the
routed length is 1.35 times the Steiner length (1.29 to 1.39). On the other 26 the
routed worst path is not the clock-tree stage's worst path.

The nets on the paths of the 63 endpoints were then compared one by one where the net
has the same driver and number of loads in both databases, which holds for 125 of 127.
The Steiner length is the estimate's wire capacitance over 0.2694 fF/um, the unrouted
signal figure with the stretch of 1.3. The next table gives each group's routed nets
against their stretched estimate on run r18, as ratios of capacitance and of length.
The last column compares the routed capacitance per um with the unstretched
0.2072 fF/um.

==============  ====  ======  ======  ====  =======  =======  =========
Steiner length  Nets  C, sum  C,      C,    Length,  Length,  C per um,
                              median  90%   median   90%      routed
==============  ====  ======  ======  ====  =======  =======  =========
under 25 um     95    0.80    0.76    1.11  1.01     1.35     +29.5%
25 to 50 um     11    1.08    0.89    1.99  1.06     2.61     +14.6%
50 to 100 um    17    1.02    0.89    1.53  1.12     2.04     0.0%
over 100 um     2     0.62    0.62    0.81  0.77     1.00     +4.6%
==============  ====  ======  ======  ====  =======  =======  =========

Across the 2,599 comparable nets of all 1,000 worst paths, the routed wire carries
0.89 times the stretched estimate's capacitance in all and 0.74 times in the median,
and the median net is routed at 1.02 times its Steiner length. The stretch is
therefore pessimistic for most nets. The loss comes from a few nets on the tag write
paths that are routed at two to three times their Steiner length, where a straight
route would cross a macro. ``net28626`` spans x = 205 to 240 um across the free-list
macro column and is routed over it, mostly on M5 to M7, in 135 um for a Steiner length
of 69 um. ``net24082`` runs from above store macro ``u_store_sram0`` to its west side
in 124 um for 42 um, and its wire delay rises from 11 ps to 52 ps.

The worst endpoint's path changed between the stages, because the electrical repair of
the global-route stage, which inserted 119 buffers in 64 nets, split one of its nets
with two buffers. The next table gives the nets of its path after the ECO stage that
are longer than 20 um, each figure written as the clock-tree estimate to the ECO
stage's extraction of run r18. The two nets that the repair created have no clock-tree
figure.

================  ============  ============  ===========  ===============
Driver            Net           Wire C (fF)   Length (um)  Wire delay (ps)
================  ============  ============  ===========  ===============
``place32729/Y``  ``net32727``  8.1 to 7.3    30 to 36     1 to 4
``place32728/Y``  ``net32726``  16.8 to 13.7  62 to 68     31 to 47
``place28612/Y``  ``net28610``  17.7 to 17.2  66 to 81     12 to 7
``place25806/Y``  ``net25804``  10.1 to 7.8   38 to 38     4 to 3
``place25805/Y``  ``net25803``  31.5 to 12.0  117 to 57    67 to 8
``wire35745/Y``   ``net35740``  new, 16.5     new, 73      new, 25
``wire35744/Y``   ``net35739``  new, 18.4     new, 77      new, 19
``place25804/Y``  ``net25802``  16.4 to 10.4  61 to 67     5 to 5
``place25801/Y``  ``net25799``  18.4 to 16.0  68 to 78     22 to 21
``place24084/Y``  ``net24082``  11.3 to 23.9  42 to 124    11 to 52
================  ============  ============  ===========  ===============

The path's wire delay rises from 154 ps to 192 ps and its cell delay from 810 ps to
879 ps, of which 96 ps is in the two new buffers. The global-route stage's setup
repair ended at +13.5 ps on its own estimate, and after its hold repair and its last
incremental global route the stage read -80.5 ps at this endpoint.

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

At 1.3 one endpoint loses more than 60 ps, ``u_free_int.g_window[0].row_q[51]_reg/D``
with a net that runs west along the store macros at 348 um for an 81 um Steiner
length, and the clock-tree stage sees 955 of the 1,000 worst endpoints slower than
routing leaves them.

Run r18 is the first flow run with the stretch of 1.3, so placement and the clock tree
repaired to it. The next table compares it with run r17, which had no stretch. The
cell counts leave out taps and fill, and the losses are counted among each block's own
1,000 worst endpoints after the detailed route, before any ECO stage.

=====================================  =========  =========
Figure                                 r17 (1.0)  r18 (1.3)
=====================================  =========  =========
cells after synthesis                  48,812     48,812
cells after placement                  51,454     54,255
placement WNS (ps)                     +64.1      +20.6
cells added by the clock-tree stage    2,379      2,048
hold cells added by the clock tree     1,649      1,245
clock-tree WNS (ps)                    +43.5      -17.2
endpoints failing at the clock tree    0          2
global-route WNS (ps)                  -171.8     -80.5
routed WNS (ps)                        -65.1      -3.2
loss over 60 ps                        632        87
gain or none                           28         550
largest loss (ps)                      227.2      140.9
=====================================  =========  =========

Placement repair added 5,443 cells to the synthesized netlist, against 2,642 on run
r17. The clock-tree stage ended 17.2 ps short on two input paths, which the routed
block meets. The loss over 60 ps fell from 632 to 87 endpoints after the route and to
63 after the ECO stage. The timing run on the r17 tree had given 1 endpoint at 1.3.
That tree had been repaired without the stretch, whereas on r18 placement and the
clock tree repaired against it, and the losses that remain lie on the tag write paths
of section 5.

7 Margins used by the run
=========================

The setup margins were set as estimates in the first revision of the flow library,
before any block was placed, and none has yet been derived from a measured figure. The
next table gives, for each margin, the stage's own result on run r18 and the loss from
that stage to the ECO result among its 1,000 worst endpoints, in ps. A negative loss
is a gain. The last column counts the endpoints that lost more than the margin.

============  ======  ========  =====  ======  =====  =====  ========
Stage         Margin  Stage     Found  Loss,   Loss,  Loss,  Over the
                      WNS              median  90%    most   margin
============  ======  ========  =====  ======  =====  =====  ========
synthesis     150     -3,962.3  958    490.7   544.4  582.3  883
placement     80      +20.6     958    27.2    91.1   467.9  126
clock tree    40      -17.2     1,000  -10.0   44.2   104.2  114
global route  10      -80.5     1,000  -12.3   5.6    33.7   45
============  ======  ========  =====  ======  =====  =====  ========

The synthesis margin bounds nothing that can be measured, because the synthesis
netlist is timed with no wire and its loss is made up by repair at placement. The
placement margin covers the median loss, and its largest losses are at the enables of
the integer map's shadow-copy gates (``u_map_int.g_shadow[0].u_gate.gate/ENA`` loses
467.9 ps), which placement times with ideal clocks and before the clock-tree stage
makes the gates' copies. The 1,000 worst endpoints lose 36.5 ps from placement to the
clock tree in the median. The clock-tree margin is met in the median, where the
endpoints gain, and 114 endpoints lose more than it, among them the 63 tag write paths
that lose more than 60 ps. The routing margin covers the detailed route against the
global route at the 90th percentile, and 837 of the 1,000 endpoints gain from global
route to the ECO result, by up to 122.7 ps. The ECO stage's second route moved the
endpoints by between 82.3 ps of gain and 21.0 ps of loss against the first.

Hold is repaired at the clock tree and again at global route, to 20 ps on functional
paths and 5 ps on scan hops, at every corner, and the ECO stage repairs it again to
the same margins. The next table follows the FF hold slack of run r18 from the
global-route stage, on its own estimate after its repair, to the ECO result. It counts
the endpoints within 50 ps (functional) or 20 ps (scan inputs) at global route, and
its slacks and losses are in ps.

===========  ======  ========  ============  ======  ========  ======  =====
Endpoints    Margin  Near the  Worst at      Worst   Below 0,  Loss,   Loss,
                     margin    global route  ECO     ECO       median  most
===========  ======  ========  ============  ======  ========  ======  =====
functional   20      1,757     +13.9         +17.6   0         2.4     18.0
scan inputs  5       4,161     -22.1         -13.6   1         0.7     26.7
===========  ======  ========  ============  ======  ========  ======  =====

The functional margin held on r18. The scan margin was already missed at the end of
the global-route stage. The ECO stage added 246 delay cells on the wires of the first
route and then routed the block again, and one scan hop ends below 0 ps, from
``u_map_int.g_shadow[1].copy_q[353]_reg`` to
``u_map_int.g_shadow[0].copy_q[353]_reg/SI``. Sign-off's own extraction of the
finished block reads the same hop at -13.6 ps at FF.

8 Not measured
==============

Hold was compared at FF only. The resistance by layer covers the single-layer
segments, and no net's resistance was compared on its own. The ECO stage estimates its
new and changed nets at 1.7 times the plain estimate (design specification, section
10.3), and that factor was not compared with extraction on r18, whose ECO stage routed
every net again.