.. ==========================================================================
.. r06_trial_clock_tree.rst  Trial clock tree on the four-copy placement
.. ==========================================================================

=======================================
r06 Trial clock tree, four-copy place
=======================================

1 Run
=====

The first version of the clock-tree stage (``flow/lib/cts.tcl`` with the
block's ``flow/larkspur_ren/clock.tcl``) ran on the placement of the RTL
before the east fix with four shadow copies (49,392 placed cells), not on
r05. It builds the trees with the clock cells of the technology set-up,
reads the SDC again with the tree built, repairs setup at the clock-tree
margin and hold with delay cells at the slow and fast corners, with
``scan_en`` left free so that shift paths get hold repair too. It took
487 s and 1.8 GB on 4 threads.

2 Result
========

The clock trees at the two corners are given in the next table (from
``reports/4_cts_clock.txt``, placement parasitics).

========  ======  =====  =========  ========  =========  ==============
Clock     Corner  Sinks  Mean (ps)  Max (ps)  Skew (ps)  Pins over 60 ps
========  ======  =====  =========  ========  =========  ==============
core_clk  slow    5,761      344.3     470.0      341.0              64
core_clk  fast    5,761      200.2     285.8      223.6              12
ctl_clk   slow       48      355.8     377.7       40.6               2
ctl_clk   fast       48      212.3     225.1       38.4               0
========  ======  =====  =========  ========  =========  ==============

The tree added 1,495 buffers and 78 clock-gate clones, and hold repair
added 6,248 delay cells, so the block grew from 49,392 to 57,254 cells.
After repair the setup WNS at the slow corner was -83.7 ps on core_clk
(48 endpoints) and -133.6 ps on inputs (67 endpoints), and the hold WNS
was +2.7 ps at the fast corner. The project's clock-cell check passes on
this database: 1,679 clock cells, none SLVT or drive 1, and no delay cell
in the clock network.

3 Diagnosis
===========

The skew of 341 ps is the first fault: three leaf buffers drive clock
pins at 160 ps of slew, and the slowest sinks arrive 470 ps after the
root. The worst input path was the redirect liveness test into the
shadow clock-gate enables, which review row 14 has since removed from the
RTL. The 6,248 hold cells follow from the skew, and they exceed the
plan's 5,500 hold buffers while fewer than 1,100 of them sit at macro
inputs. A global route of the tree's database did not converge in 50
rounds, as the placement it came from overflowed (r03).

4 Next
======

The tree is to be rebuilt on r05 with the leaf fanout and slew limited,
the gated branches balanced, and the macro clock pins on the register
tree, then judged on skew, slew and hold cells before routing.
