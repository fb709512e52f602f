.. ==========================================================================
.. r23_macro_leaves_eco_passes.rst  Macro leaves sized for arrival
.. ==========================================================================

==============================================
r23 Macro leaves sized for arrival
==============================================

1 Run
=====

Run r22's clock-tree stage clocked the store macros 13.5 to 23.9 ps after
the register mean at SS, and its routed block had 13 memory-write hold
misses at FF, the worst -42.8 ps (design review, row 46). Run r23 repeats
r22 from the clock-tree stage with a late macro leaf sized towards the
register mean (commit ``91712af``). Its global-route stage also reports
the overflow left by the repair's incremental route (commit ``a0b6715``,
review row 45), and its ECO stage buffers nets that detoured on their
routed wires and runs a second pass when the first leaves a miss (commits
``b33e639``, ``6268b03`` and ``0cd01d9``, review row 47).

The run used a clean clone with the build folder of r22 up to placement,
whose content stamps are the same at these commits, so make began at the
clock-tree stage; it ran on 8 threads pinned to seven cores beside r22.
The clock-tree stage ran at ``91712af``, the global route at ``a0b6715``
and the detailed route at ``b33e639``; make was stopped during the
detailed route while the route's own session went on, and started again
at later commits whose changes touch only the ECO stage. The ECO stage
first ran at ``6268b03`` and stopped with EST-0104 (section 4), and then
at ``0cd01d9``. The run equals one made at ``0cd01d9`` from r22's
placement.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r22 (s)
=================  ==========  ===========  ==========
clock tree         188         1.9          171
global route       2,428       2.9          2,204
detailed route     5,604       13.9         4,517
=================  ==========  ===========  ==========

2 Clock tree and global route
=============================

The store macros' leaves became BUFx12f. The other macro leaves kept
their cells.

=================================  ==========  ==========
Figure, clock-tree stage           r22         r23
=================================  ==========  ==========
store macros 0, 1 and 2 against    +23.9,      +15.1,
the register mean, SS              +19.4,      +10.6,
                                   +13.5 ps    +4.8 ps
memory-write hold WNS at FF        +9.7 ps     +12.7 ps
memory-read setup WNS at SS        +46.9 ps    +46.0 ps
core_clk skew at SS                132.5 ps    123.7 ps
clock-pin slew at SS, estimated    59.2 ps     52.0 ps
delay cells                        1,135       1,080
=================================  ==========  ==========

The first global route ended with 65 overflow (r22: 0), 63 of it vertical
on M7, and the incremental route after the repair with 1 (r22: 67).

==================================  ==========  ==========
Figure at the global route          r22         r23
==================================  ==========  ==========
overflow, first route               0           65
overflow after the repair           67          1
setup WNS before its repair         -49.7 ps    -30.6 ps
setup WNS after its repair          -109.3 ps   -21.1 ps
hold WNS before its repair          -12.7 ps    -21.2 ps
hold WNS after its repair           -70.8 ps    -21.2 ps
==================================  ==========  ==========

3 Detailed route
================

The detailed route took 5,477 s of routing (r22: 4,397 s), with 4,182
violations after the fourth round, 112 after the 13th and one marker, a
metal spacing, after its 34 rounds.

==================================  ==========  ==========
Figure, routed, extracted           r22         r23
==================================  ==========  ==========
setup WNS, SS                       -40.3 ps    +9.8 ps
setup endpoints failing             1           0
hold WNS, FF                        -42.8 ps    -13.4 ps
hold endpoints failing, FF          43          13
memory-write hold WNS, FF           -42.8 ps    +6.7 ps
core_clk skew, SS                   170.3 ps    133.6 ps
worst clock-pin slew, SS            80.8 ps     92.2 ps
==================================  ==========  ==========

The hold misses at FF are 6 register paths and 7 inputs. The worst clock
pin is a register of the vector map's shadow copy 1
(``u_map_vec.g_shadow[1].copy_q[30]_reg/CLK``, 92.2 ps at SS), whose gate
copy the ECO splits.

4 ECO stage
===========

At ``6268b03`` the repair split one clock leaf and then stopped in
``insert_buffer`` with EST-0104 (inconsistent parasitics state), since the
split adds its copy by odb. At ``0cd01d9`` the detoured nets are buffered
before the split.

The stage at ``0cd01d9`` took 235 s for the first repair (5.0 GB), 1,739 s
for its route in one session (14.6 GB) and 1,198 s for the second pass.
The first repair buffered 16 nets over the slew limit on their routed
wires, split one clock leaf (2 of 5 loads), added one buffer by
electrical repair and 164 hold cells, 33 of them delay cells; 360 nets
changed and 178 wires were taken off (r22's first pass: 904 and 449).
The second repair buffered one net and added two delay cells; 18 nets
changed.

===============================  ==========  ==========  ==========
Figure, the stage's own report   routed      first pass  second pass
===============================  ==========  ==========  ==========
setup WNS, slow                  +9.8 ps     +9.2 ps     +9.3 ps
hold WNS, fast                   -13.4 ps    -4.1 ps     +4.5 ps
hold endpoints failing, fast     13          1           0
slew pins over 320 ps            58          1           0
capacitance pins                 0           0           0
router markers                   1           0           0
===============================  ==========  ==========  ==========

5 Sign-off
==========

Finishing took 87 s and the three views 167 s. Sign-off ran with the
pending rows of r18, and gave SIGNOFF FAIL with 25 checks passing: slack
and electrical failed only because nothing failed under their pending
rows any more, and record because runs/signoff.csv held r18's figures.
With both rows removed, ``signoff run signoff/larkspur_ren.toml --record``
ran on the same build folder from the project's checkout at ``0cd01d9``
(section 6).

====================================  ==========  ==========  ==========
Figure, sign-off                      r18         r22, ECO    r23
                                                  at 6268b03
====================================  ==========  ==========  ==========
setup WNS, SS                         +16.0 ps    +23.2 ps    +9.3 ps
setup WNS, TT / FF                    +145.3,     +204.7,     +236.6,
                                      +213.1 ps   +282.6 ps   +304.5 ps
hold WNS, SS / TT / FF                -0.4,       +9.8,       +12.7,
                                      -7.4,       +7.9,       +8.7,
                                      -13.6 ps    +5.0 ps     +5.0 ps
slew pins over 320 ps, SS             22          0 (worst    0 (worst
                                                  319.5 ps)   316.1 ps)
clock-pin slew, TT                    47.0 ps     33.6 ps     37.0 ps
port skew, core_clk, SS               24.6 ps     25.0 ps     20.6 ps
clock skew                            not read    78.0 ps     55.9 ps
IR drop, VSS                          1.05%       1.14%       1.14%
                                                  (estimate)  (estimate)
power, TT                             55.0 mW     55.1 mW     55.1 mW
                                                  (estimate)  (estimate)
placed cells                          57,221      57,112      57,019
wire length                           not read    917,628 um  914,583 um
====================================  ==========  ==========  ==========

r22's column is its block after an ECO stage rerun at commit ``6268b03``
(r22 record, section 7). Both blocks pass every sign-off check but
record. r23 is the block of the project's head: its flow is the head's,
while r22's lacks the macro-leaf sizing of ``91712af``. It has the smaller
setup slack at SS and the better hold, skew and port skew.

The own checks ran on the finished block as ``make signoff`` runs them:
scan shift (16 chains), the four-state check, SLVT (399 cells, 0.7%),
utilization and clock cells passed. check_rc failed on the M2 to M4
resistance (+54.3%, +15.1%, +12.0%), with capacitance within -3.7% to
+2.7% on M2 to M7. check_margin failed with 44 of the 1,000 worst
endpoints losing more than 60 ps from the clock tree, the most 100.4 ps at
``u_map_int.g_shadow[3].copy_q[183]_reg/D``; 40 of them are shadow-copy
registers and 4 entries of the integer map (r22 with the same ECO: 1
over, 86.6 ps). Their paths were not traced in this run.

6 Recording run
===============

``signoff run signoff/larkspur_ren.toml -D build=build/flow --record`` ran
from the project's checkout at ``0cd01d9``, with document edits not yet committed,
with its build folder linked to r23's and the slack and electrical rows
removed from the pending list, on 8 threads. Its verdict was SIGNOFF PASS
larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults and record, which wrote its 16 figures to runs/signoff.csv. The
pending list keeps two rows, both for own checks: margin_loss and
rc_resistance. ``signoff run --release`` was not run, since those two own
checks are open.

7 Conclusion
============

Sizing the store macros' clock leaves towards the register mean took the
routed memory-write hold at FF from -42.8 to +6.7 ps and the routed skew
from 170.3 to 133.6 ps, and the ECO that followed added 33 delay cells
against r22's 172. With the ECO's second pass and the detoured-net
buffers, the block of the head's flow passes sign-off. It was not built by
one ``make signoff`` from an empty folder: its earlier stages are r22's,
and its stages ran at the commits named in section 1, each equal in its
stage's inputs to the head. The setup-loss and resistance checks of the
project stay open.
