.. ==========================================================================
.. r21_gate_leaves_incremental_eco.rst  Gate-copy leaves and the kept-wire ECO
.. ==========================================================================

=========================================================
r21 Gate-copy leaves sized for routing, kept-wire ECO
=========================================================

1 Run
=====

Run r18 left two misses, both made in its ECO stage: hold -13.6 ps at FF
on one scan hop and 22 slew pins up to 337.2 ps. The hop's launching
register sat on a clock leaf that the ECO split, and the slew pins were on
nets that the ECO's full reroute made longer than the wires it had
repaired on. Run r21 changes both causes:

* the clock-tree stage cuts the registers behind each clock gate into
  clusters of at most 16 registers within 32 um of width plus height, and
  sizes each gate copy to 38 ps at SS (commit ``5ec8405``), so that no
  leaf should need the ECO's split;
* the ECO stage keeps the wires of every net whose pins did not change,
  and routes the others in sessions of their own that release the nets
  around a pin where the router stops with DRT-1231 (commit
  ``7308586``).

``make signoff`` ran on 8 threads in a clean clone of ``5ec8405`` with an
empty build folder. During the detailed route the clone was moved to
``7308586``, whose changes touch only the ECO stage's inputs and the
documents. The running make was stopped while the route stage's own
session went on, and make was started again once that session had
written the routed block, so the content stamps of synthesis to the
detailed route were those of ``5ec8405`` and equal to ``7308586``'s; the
run equals one made at ``7308586`` from an empty folder.

The next table gives each stage's wall time and peak memory.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r18 (s)
=================  ==========  ===========  ==========
synthesis          105         0.4          119
floorplan          12          0.6          13
global placement   209         1.3          213
placement          164         2.1          167
clock tree         187         1.8          172
global route       3,200       2.7          2,257
detailed route     7,372       13.8         4,272
ECO repair         286         4.9          4,732 (one
ECO route          1,617       14.9         session)
finish             80          2.8          89
views              167         1.8          197
=================  ==========  ===========  ==========

2 Clock tree
============

Synthesis to placement equal r18's: the stamps of those stages did not
change, and their figures are identical (54,255 placed cells). The
clock-tree stage builds 583 gates and gate copies as leaf drivers, where
r18 built 403. Each drives at most 16 registers, and the worst estimated
slew at a gate copy's registers is 40.9 ps at SS, against 60.3 ps in
r18. A trial of the same stage outside the flow, on r18's placement, gave
the same figures to the last digit.

=================================  ==========  ==========
Figure, clock-tree stage           r18         r21
=================================  ==========  ==========
gates and copies                   403         583
clock buffers                      161         203
setup WNS, core_clk, SS            +42.4 ps    +42.9 ps
setup WNS, inputs, SS              -18.1 ps    -17.5 ps
hold WNS at FF after repair        +1.9 ps     +3.7 ps
delay cells                        1,245       1,310
core_clk skew at SS                126.8 ps    126.1 ps
clock-pin slew at SS, estimated    60.4 ps     59.2 ps
=================================  ==========  ==========

The cause of the split comes from r18's routed block, read with its own
extraction at SS. The vector map's gate copies of 22 registers reached
57 to 60 ps at the gate output and up to 100.1 ps at the registers, on
33 fF where 27 fF had been estimated. The integer copy
``u_map_int.g_shadow[1].u_gate.gate_clone33`` drove six registers in two
groups about 20 um apart, and its net took a detour north on M2 and M3
with 3.4 kOhm of resistance: 83.7 ps at the far registers against 41.1 ps
estimated. Across r18's 403 gate leaves the routed slew was 0.87 to 0.96
times the estimate on average for each drive, but up to 2.0 times on the
copies of 22 registers and the widely spread ones. Gate copies of 2 to 16
registers reached at most 1.21 times their estimate, so the new target of
38 ps leaves about 46 ps routed.

3 ECO trial on r18's routed block
=================================

Before the run, the kept-wire ECO stage of ``7308586`` ran outside the
flow on r18's routed block on 6 threads. Its repair is r18's to the cell,
since the repair code is unchanged: nine leaves split, 46 buffers from
electrical repair and 246 hold cells. Only the route differs. The first
route session stopped with DRT-1231 at
``u_map_vec.g_shadow[0].copy_q[262]_reg/SE`` about five minutes in, as
r18's first ECO had. The second session released the 34 nets of that
cell and of the cells within a row height, and routed to 0 markers
(4,758 violations after the first round, 0 after the 16th).

===============================  ==============  ==============
Figure, the stage's own report   r18 ECO         trial
===============================  ==============  ==============
setup WNS, slow                  +12.6 ps        +1.8 ps
setup TNS, slow                  0.0 ps          0.0 ps
hold WNS, fast                   -13.6 ps        -10.2 ps
hold endpoints failing, fast     1               25
slew pins over 320 ps            22              3, worst 320.9 ps
router markers                   0               0
nets with new wires              all (58,303)    599 changed, 34 released
detailed route                   4,357 s, 8 thr  2,297 s, 6 thr
repair                           not recorded    131 s
peak memory                      17.4 GB         13.4 GB
===============================  ==============  ==============

All 25 hold misses of the trial are scan hops into registers of the nine
split leaves: ``u_map_int.g_shadow[0].copy_q[353]_reg/SI`` at -10.2 ps,
and 24 hops in the vector map's ``g_shadow[0]``, ``[1]`` and ``[2]``
copies up to -5.0 ps. The split halves are timed on estimated clock wires
during the repair, and the new wires of the split leaves are the only
clock wires that the route changes. Setup is lower than after r18's full
reroute, which shortened some paths that the repair left near zero; it
stays met. The trial supports keeping the wires, and shows that the
split must not be needed, which is what the clock-tree change is for.

4 Global route and detailed route
=================================

The global route ended with 47 overflow (r18: 0): 12 on M6, 31 on M7 and
2 each on M2 and M4 after its rounds, and after the stage's repair seven
gcells of horizontal overflow remained, all in the column at x = 206.9 to
207.5 um between y = 34 and 50 um. That column is the west edge of the
free-list macros ``u_free_sram_int`` and ``u_free_sram_vec`` (x = 207.36
um), whose pins all lie on that edge. The 10 um channel west of it, up
to the store macro ``u_store_sram2``, holds 44 clock gates and copies
and 2,079 cells in all at this stage, against 31 and 2,037 in r18; that
the added gate copies tipped the column over is likely but was not
tested on its own. The stage took 3,200 s (r18: 2,257 s). Its estimates
were better than r18's:

==================================  ==========  ==========
Figure at the global route          r18         r21
==================================  ==========  ==========
overflow                            0           47
setup WNS before its repair         -243.8 ps   -76.5 ps
setup WNS after its repair          -80.5 ps    -29.6 ps
hold WNS before its repair          -21.6 ps    -15.9 ps
hold WNS after its repair           -22.1 ps    -35.0 ps
==================================  ==========  ==========

The detailed route started from that overflow. It converged more slowly
than r18's: 3,590 violations after the fourth round (r18: 2,328), 312
after the 13th (r18: 79), and it stopped after its 33 rounds with one
marker, which the ECO stage's route takes over. It took 7,372 s and
13.8 GB (r18: 4,272 s, 0 markers after 22 rounds).

The gate leaves came out of the route as sized. Read on the routed block
with its own extraction at SS, one of the 583 gate leaves is over the
ECO's 55 ps, at 57.6 ps (``u_map_vec.g_shadow[0].u_gate.gate_clone29``,
five registers over 35.9 um), against nine leaves up to 100.1 ps in r18.
Two branch nets are over it instead, both in the congested column:
``clock_branch_51``, whose six loads include the leaf buffer of
``u_free_sram_vec`` and whose net carries 41.5 fF, reaches 128.6 ps, and
``clock_branch_55`` 57.9 ps. The route stage's own report gives:

==================================  ==========  ==========
Figure, routed, extracted           r18         r21
==================================  ==========  ==========
setup WNS, SS                       -3.3 ps     -22.2 ps
setup endpoints failing             2           14
hold WNS, FF                        -8.5 ps     -37.6 ps
hold endpoints failing, FF          7           78
register clock pins over 60 ps, SS  98          14
worst clock-pin slew, SS            100.1 ps    128.6 ps
core_clk skew, SS                   137.8 ps    162.2 ps
``u_free_sram_vec`` clock pin       +22.3 ps    +79.9 ps
against the register mean, SS
==================================  ==========  ==========

The setup misses are 11 memory-write endpoints and 2 inputs; 66 of the
hold misses at FF are memory writes, at the macro whose clock comes 79.9
ps after the register mean through ``clock_branch_51``. The worst clock
pins are no longer registers but the clock gates and the macro leaf
buffer on that branch.

5 ECO stage
===========

The ECO stage took 1,903 s in all: the repair session 286 s (4.9 GB) and
one route session 1,617 s (14.9 GB), which met no DRT-1231 stop and
ended with 0 markers (r18's ECO: 4,732 s, 17.4 GB). The split, still at
55 ps at SS on every clock pin, took the one gate leaf over it and the two
branch nets. The repair changed 685 nets; 333 of them had wires, and the
wires of all other nets were kept.

===============================  ==========  ==========  ==========
Figure, the stage's own report   r18 ECO     r21 routed  r21 ECO
===============================  ==========  ==========  ==========
setup WNS, slow                  +12.6 ps    -22.2 ps    -283.7 ps
setup endpoints failing          0           14          14
hold WNS, fast                   -13.6 ps    -37.6 ps    -10.1 ps
hold endpoints failing, fast     1           78          23
slew pins over 320 ps            22          177         18
capacitance pins over limit      0           0           4
router markers                   0           1           0
clock nets split                 9                       3
buffers from repair_design       46                      57
hold cells                       246                     292
===============================  ==========  ==========  ==========

The setup misses after the ECO are new, and the repair made them. The
worst runs from ``u_checkpoint.select[0]_reg`` to
``u_store_sram0.sram/wd_in[114]``, and ends in two delay cells that hold
repair put before the macro pin: ``hold_pin36022`` (HB1xp67) and
``hold36717`` (HB4xp67), which drives 25.0 fF of new wire at 585 ps of
slew and takes 419.5 ps. Nine of the 18 slew pins are pins of such delay
cells before write pins of ``u_store_sram0`` (the worst ``hold36687/Y``
at 609.6 ps); the other nine are data nets up to 327.4 ps. The cells
stand 2 to 10 um from their macro pins, but their new nets were routed
among the kept wires at the macro's crowded pin edge and took detours:
25 fF is the load of about 100 um of wire. The memory-write hold repair
that added them answered the route stage's 66 memory-write hold misses
at FF; the store macros' clocks came 21 to 31 ps after the register
mean (r18: 17 to 29 ps) and ``u_free_sram_vec``'s 79.9 ps (r18: 22.3 ps). The 23 hold
misses left at FF (up to -10.1 ps) are ingress slot, checkpoint and
scan-hop registers; their cause was not traced in this run.

6 Sign-off
==========

Finishing took 80 s and the three views 167 s; sign-off and the own
checks followed as ``make signoff`` runs them, with r18's pending rows
and figures record. The verdict was SIGNOFF FAIL: 25 checks pass, clocks
and record fail, and slack and electrical are open. The next table gives
the figures beside r18's.

==========================  ==========================  ==========================
Figure                      r18                         r21
==========================  ==========================  ==========================
setup, SS                   +16.0 ps                    -283.7 ps (12 endpoints),
                                                        ``u_checkpoint.select[0]``
                                                        to ``u_store_sram0``
                                                        ``wd_in[114]``
setup, TT and FF            +145.3, +213.1 ps           +102.3, +198.9 ps
hold, FF                    -13.6 ps (1 hop)            -10.1 ps (34 endpoints),
                                                        ``u_checkpoint``
                                                        ``.shadow_checkpoint[7]``
                                                        to ``live[24]/SI``
hold, TT and SS             -7.4, -0.4 ps               -2.8 ps, +0.5 ps
slew pins over 320 ps, SS   22, worst 337.2 ps          18, worst 609.6 ps
capacitance pins            0                           4, worst 26.2 fF
clock-pin slew, TT          47.0 ps                     66.3 ps at
                                                        ``u_map_vec.g_shadow[0]``
                                                        ``.copy_q[185]``, one pin
port skew                   24.6 ps                     33.5 ps
routing markers, DRC, LVS   0, 0, pass                  0, 0, pass
IR drop                     1.22%                       1.22% (estimate)
power                       55.0 mW                     55.4 mW (estimate)
placed cells                57,221                      57,735
check_margin                63 over 60 ps, 104.2 ps     120 over, 530.9 ps at
                                                        ``u_store_sram0`` ``wd_in``
check_rc                    C pass, R fail M2 to M4     the same
==========================  ==========================  ==========================

Scan shift, the four-state check, check_vt, check_utilization and
check_clock_cells pass. The figures were not recorded into
runs/signoff.csv, which keeps r18's, since r18 stays the better block.

7 Conclusion
============

The gate-copy clusters did what they were for: the routed gate leaves
stayed within about 58 ps at SS, and the ECO split one leaf instead of
nine. The kept-wire ECO routed its changed nets in one session with no
stop and took 1,903 s instead of 4,732 s. Hold at FF (-10.1 ps against
-13.6 ps) is the only sign-off figure that improved.

The run is worse than r18 because of a new congestion that the change
brought with it. The channel between ``u_store_sram2`` and the free-list
macros overflowed at global route; a clock branch through it detoured,
clocking ``u_free_sram_vec`` 79.9 ps late; the route stage's memory-write
hold misses followed, and the delay cells that the ECO added before
``u_store_sram0``'s write pins were routed among kept wires on detours of
about 100 um, which cost 283.7 ps of setup and 18 slew pins.

After the run, a keep-out of clock cells for channels narrower than 11
um between macros was tried at the clock-tree stage on r21's placement
(commit ``baa0a49``). It left the channel with 44 gates and copies, as
in r21, since the channel is two boxes, one beside each free-list macro,
and a cell leaving the lower one at its top stopped in the 0.08 um seam
between them; its global route was stopped and the change taken back
(``0366f3e``). Moved properly, every copy would stand at the channel's
north mouth, which lies before ``u_free_sram_vec``'s pins as well. The
next change is therefore at placement: fewer cells in that channel, or a
wider channel, judged at global route, and a check in the ECO of the new
nets' length at macro pin edges. It reruns every stage from placement.
Release 1.0 stays r18's.
