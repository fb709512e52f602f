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

The next table gives each stage's wall time and peak memory so far.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r18 (s)
=================  ==========  ===========  ==========
synthesis          105         0.4          119
floorplan          12          0.6          13
global placement   209         1.3          213
placement          164         2.1          167
clock tree         187         1.8          172
global route       3,200       2.7          2,257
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
after the 13th (r18: 79) and 107 after the 16th, at about 6 to 8 minutes
a round from the tenth on.

5 ECO stage
===========

The run had not reached the ECO stage when this record was written.

6 Sign-off
==========

Not reached when this record was written.
