.. ==========================================================================
.. r22_side_by_side_free_macros.rst  Free-list macros side by side
.. ==========================================================================

==============================================
r22 Free-list macros side by side
==============================================

1 Run
=====

Run r21's global route overflowed by 47 on M6 and M7 in the gcell column at
the west edge of the free-list macros, which then stood stacked in one
column 56 um high at x = 207.36 um. The macros block M1 to M4, so M2 and M4
were open over that column only in the north 21 um of the core, and the
block's east-west traffic crossed it mostly on M6 (design review, row 41).
Commit ``cf3cadd`` puts the two free-list macros side by side on the south
edge: ``u_free_sram_int`` where the column stood, an 8.64 um channel, and
``u_free_sram_vec`` east of it, both mirrored to face east. The store row
keeps its r21 places, and the centre widens to the east only, from the east
slot region (design specification, section 9.1).

Before this form, trial t22 centred the store row and both free-list
macros as one group in a centre widened on both sides. Its global placement
diverged and was reverted to a snapshot, and its global route overflowed by
101 at ``u_store_sram1``'s west pin edge and above the store row, where the
row had moved 8.64 um west while the vector map above it moved east
(design review, row 42). t22 was stopped at global route.

The horizontal tracks on M2, M4 and M6 across the narrowest north-south cut
lines of the centre, counted from the floorplan:

============================================  ==========
Cut line                                      Tracks
============================================  ==========
r21, across the stacked free-list column      1,718
r22, across the store row                     2,036
r22, across the side-by-side free-list pair   2,680
============================================  ==========

``make signoff`` ran on 8 threads (cores 0 to 7) in a clean clone of
``cf3cadd`` with an empty build folder. Commit ``9871e2e`` after it
changes only documents. The next table gives each stage's wall time and
peak memory.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r21 (s)
=================  ==========  ===========  ==========
synthesis          113         0.4          105
floorplan          13          0.6          12
global placement   189         1.2          209
placement          171         2.2          164
clock tree         170         1.8          187
global route       2,204       2.8          3,200
=================  ==========  ===========  ==========

2 Placement and clock tree
==========================

Global placement diverged again, once, and was reverted to its snapshot at
iteration 1029 (overflow 0.195), as in r21. The placed block has 53,868
cells (r21: 54,255). The placer's congestion estimate, a global route of
the placed block, overflowed by 2,477 (r21: 3,548; t22: 4,007) for
1,005,289 um of wire (r21: 956,819 um). Placed setup at SS with ideal
clocks is +82.6 ps.

=================================  ==========  ==========
Figure, clock-tree stage           r21         r22
=================================  ==========  ==========
setup WNS, all groups, SS          -17.5 ps    +46.9 ps
hold WNS at FF after repair        +3.7 ps     +3.9 ps
delay cells                        1,310       1,135
core_clk skew at SS                126.1 ps    132.5 ps
clock-pin slew at SS, estimated    59.2 ps     59.2 ps
``ctl_clk`` against ``core_clk``   not read    -11.3 ps
``u_free_sram_int``, ``_vec``      not read    +4.5, +0.8 ps
clock against the register mean
=================================  ==========  ==========

The store macros' clocks come 13.5 to 23.9 ps after the register mean at
SS. The worst setup slack from the vector free list into the vector map is
119.5 ps (r21: 123.7 ps), with no endpoint under 100 ps (design review,
row 43).

3 Global route
==============

The global route ended with 0 overflow (r21: 47) after 28 of its extra
rounds, in 12 min 27 s of routing; the stage took 2,204 s with its
repair. M2 to M4 carry 52 to 54% of their derated tracks, M6 49% and M7
14%.

==================================  ==========  ==========  ==========
Figure at the global route          r18         r21         r22
==================================  ==========  ==========  ==========
overflow                            0           47          0
setup WNS before its repair         -243.8 ps   -76.5 ps    -49.7 ps
setup WNS after its repair          -80.5 ps    -29.6 ps    -109.3 ps
hold WNS before its repair          -21.6 ps    -15.9 ps    -12.7 ps
hold WNS after its repair           -22.1 ps    -35.0 ps    -70.8 ps
==================================  ==========  ==========  ==========

The repair itself met its targets on its own estimates: setup from -24.8
to +22.9 ps (40 cells resized, 2 buffers), and 246 delay cells took hold
to +15.8 ps and the scan hops to +5.0 ps. The figures after the repair
are read after the stage's last legalisation and incremental route, which
reported congestion and gave up the clock trunk's spacing rule on
``clock_trunk_3_3_net`` and ``clock_trunk_2_1_net``. A fresh global route
of the stage's database in a session of its own, outside the flow on 4
threads, read setup +36.9 ps and hold -21.0 ps at FF. Its worst hold path
is a write of ``u_store_sram1`` (``wd_in[36]``), whose clock comes 53 ps
after the launching shadow-copy register at FF against the macro's 50 ps
hold time; the next are scan hops between vector-map shadow copies. The
detailed route follows the stage's own guides, those of the incremental
route.

After the run, the stage's report was found to give the first route's
overflow only. The congestion file that the stage wrote at its end came
from the incremental route after the repair: 67 overflow in 65 gcells,
all horizontal, over ``u_store_sram1`` (x = 129 to 149 um, y = 34 to 49
um, where only M6 runs east-west over the macro) and just above the store
row (y = 53 to 59 um). The nets there are placement repair buffers' nets
crossing the store row, not the new delay cells' nets. Commit ``a0b6715``
reports that overflow as well (design review, row 45).

4 Detailed route
================

The detailed route took 4,397 s of routing in a stage of 4,517 s and 15.8
GB (r21: 7,372 s; r18: 4,272 s), with 3,662 violations after the fourth
round (r21: 3,590), 61 after the 13th (r21: 312) and one marker after its
32 rounds, which the ECO's route takes over.

==================================  ==========  ==========  ==========
Figure, routed, extracted           r18         r21         r22
==================================  ==========  ==========  ==========
setup WNS, SS                       -3.3 ps     -22.2 ps    -40.3 ps
setup endpoints failing             2           14          1
hold WNS, FF                        -8.5 ps     -37.6 ps    -42.8 ps
hold endpoints failing, FF          7           78          43
slew pins over 320 ps, SS           not read    177         37
core_clk skew, SS                   137.8 ps    162.2 ps    170.3 ps
worst clock-pin slew, SS            100.1 ps    128.6 ps    80.8 ps
==================================  ==========  ==========  ==========

The one setup miss is ``u_map_int.g_entry[10].entry_q[0]_reg/D``. Of the
43 hold misses at FF, 13 are memory writes (the worst -42.8 ps) and 4 are
inputs. The worst clock pins are the inputs of ten branch buffers, 62.2
to 80.8 ps at SS, all loads of one tile buffer; no register clock pin is
among them. The worst slew pins are inputs of placement repair buffers on
nets that cross the store row at y = 14 to 55 um, such as ``place31612/A``
at 573.9 ps, 121 um east of its driver at x = 78.6 um.

5 ECO stage, first pass
=======================

The repair session took 261 s (4.8 GB) and its one route session 1,586 s
(14.5 GB), with no DRT-1231 stop. The swap move resized one cell, the
split found no register clock pin over 55 ps, electrical repair added 17
buffers on 18 nets, and hold repair 438 cells, 172 of them delay cells
(127 on functional paths, 45 on scan hops) and the rest isolating cells.
904 nets changed and 449 wires were taken off; the wires of all other nets
were kept.

===============================  ==========  ==========
Figure, the stage's own report   routed      first pass
===============================  ==========  ==========
setup WNS, slow                  -40.3 ps    +20.8 ps
setup TNS, slow                  -40.3 ps    0.0 ps
hold WNS, fast                   -42.8 ps    +3.9 ps
hold TNS, fast                   -219.2 ps   0.0 ps
slew pins over 320 ps            37          19
capacitance pins                 0           0
router markers                   1           0
===============================  ==========  ==========

Finishing (81 s), the three views and sign-off followed on this block.
Sign-off gave SIGNOFF FAIL with 25 checks passing: slack failed only
because nothing failed under its pending row any more, record failed
because the figures differ from runs/signoff.csv (r18's), and electrical
stayed open with 19 slew pins over 320 ps at SS (worst ``hold37240/Y`` at
417.5 ps, ``wire37065/A`` 392.8 ps) and one at TT and FF
(``hold_pin37069/A``, 369.9 and 362.1 ps). drc, clocks, routing, lvs, ir,
power, gatesim and the rest passed.

====================================  ==========  ==========
Figure, sign-off                      r18         r22, first
                                                  pass
====================================  ==========  ==========
setup WNS, SS / TT / FF               +16.0,      +20.8,
                                      +145.3,     +206.1,
                                      +213.1 ps   +283.8 ps
hold WNS, SS / TT / FF                -0.4,       +10.1,
                                      -7.4,       +8.1,
                                      -13.6 ps    +4.4 ps
slew pins over 320 ps, SS             22          19
clock-pin slew, TT                    47.0 ps     33.6 ps
port skew, core_clk, SS               24.6 ps     24.4 ps
placed cells                          57,221      57,091
power, TT                             55.0 mW     55.1 mW (estimate)
====================================  ==========  ==========

The scan shift, four-state, SLVT, utilization and clock-cell checks
passed; check_rc failed on M2 to M4 resistance as in r18. check_margin
did not run, because the make that ran the own checks was stopped (next
section).

6 ECO stage, second pass
========================

The second pass (commit ``b33e639``) ran on the first pass's routed block
and extraction, outside make in the run's clone with the same thread
count. Before it, the make that ran the own checks of the first pass had
been stopped: the clone had been moved to a commit with a changed
clock-tree stage, and that make began to rebuild the clock tree and the
global route as prerequisites of check_margin. It was stopped in the
global route; the clock-tree database it had rewritten was built again
at ``cf3cadd``'s clock tree, with the same figures (skew 132.5 ps, 1,135
delay cells), and the later stages' databases were not touched. The clone
was then put on a commit of its own, ``cf3cadd`` with the ECO files of
``b33e639``, and its content stamps were brought to that commit, so that
make went on from finishing.

The second repair found 9 slew violations on its estimates, added 4
buffers and resized 3 cells, and added 18 delay cells; 74 nets changed.
Its route took 786 s in one session.

===============================  ==========  ==========
Figure, the stage's own report   first pass  second pass
===============================  ==========  ==========
setup WNS, slow                  +20.8 ps    +20.7 ps
hold WNS, fast                   +3.9 ps     +4.1 ps
slew pins over 320 ps            19          6
capacitance pins                 0           0
router markers                   0           0
===============================  ==========  ==========

No miss grew, so the second pass was kept. Sign-off on it gave SIGNOFF
FAIL with 26 checks passing: slack passed (its pending row removed),
record failed because runs/signoff.csv holds r18's figures, and
electrical stayed open with 6 slew pins at SS and none at TT or FF.

====================================  ==========  ==========
Figure, sign-off                      r18         r22, second
                                                  pass
====================================  ==========  ==========
setup WNS, SS / TT / FF               +16.0,      +20.7,
                                      +145.3,     +205.8,
                                      +213.1 ps   +283.4 ps
hold WNS, SS / TT / FF                -0.4,       +10.0,
                                      -7.4,       +8.1,
                                      -13.6 ps    +4.8 ps
slew pins over 320 ps, SS / TT / FF   22, 16, 17  6, 0, 0
check_margin, endpoints over 60 ps    63          2
and the most                          104.2 ps    93.9 ps
====================================  ==========  ==========

The six slew pins lie on two nets that the repair did not see. Net
``_00169_`` is driven by the scan flop
``u_map_vec.g_entry[2].entry_q[8]_reg`` and its five pins lie within 9 um
at x = 139 to 147 um, y = 55 to 64 um, just above ``u_store_sram1``, but
its routed wire carries 28.1 fF: up to 394.6 ps at its loads. Net
``_39739_`` (``_81741_/A``, 335.5 ps) carries 36.6 fF. Electrical repair
estimates every net that it checks from its pins, so neither pass saw
them (design review, row 47). check_margin's two endpoints are
``g_ingress[1].destination_hot_q[30]_reg/D`` (93.9 ps) and
``u_map_int.g_entry[10].entry_q[0]_reg/D`` (62.1 ps); check_rc failed on
the M2 to M4 resistance as before.

7 ECO stage again, with the detoured-net buffers
================================================

The ECO stage of commit ``6268b03`` buffers, at its driver, every net over
the slew limit on its routed wires. The clone was put on a commit of its
own, ``cf3cadd`` with the ECO files of ``6268b03``, and make reran the ECO
stage from the route stage's block, then finishing, the views, sign-off
and the own checks. The head's ECO stage (``0cd01d9``) differs only in
buffering those nets before the clock split rather than after it; neither
pass split a clock leaf here, so the block is the one that the head's ECO
stage makes from r22's routed block.

The first pass buffered 18 such nets, ``_00169_`` among them, and added
the same 172 delay cells as before; 906 nets changed. The second pass
buffered six nets, five of them at delay cells of the first pass, and
added 7 delay cells; 40 nets changed. The stage took 262 s, 1,561 s and
1,228 s.

===============================  ==========  ==========  ==========
Figure, the stage's own report   routed      first pass  second pass
===============================  ==========  ==========  ==========
setup WNS, slow                  -40.3 ps    +23.2 ps    +23.2 ps
hold WNS, fast                   -42.8 ps    +3.9 ps     +4.5 ps
slew pins over 320 ps            37          8           0
router markers                   1           0           0
===============================  ==========  ==========  ==========

Sign-off, with the slack and electrical rows removed, passed 27 checks
and failed only record, since runs/signoff.csv held r18's figures. Setup
was +23.2, +204.7 and +282.6 ps at SS, TT and FF, hold +9.8, +7.9 and
+5.0 ps, and the worst data slew 319.5 ps at SS
(``hold_pin35655/A``). Of the own checks, scan shift, the four-state
check, SLVT, utilization and clock cells passed; check_margin failed with
one endpoint over 60 ps (``g_ingress[1].destination_hot_q[30]_reg/D``,
86.6 ps), and check_rc on the M2 to M4 resistance.

8 Conclusion
============

The side-by-side free-list macros removed r21's congestion at the
free-list column: the first global route had no overflow, the detailed
route took 4,397 s instead of 7,372 s, and the routed block had one setup
miss. Its hold misses were memory writes at the late store macros and
scan hops, which the ECO repaired, and with the second pass and the
detoured-net buffers the block passes every sign-off check but record.
The head adds the macro-leaf sizing of r23, whose block is the one
recorded.
