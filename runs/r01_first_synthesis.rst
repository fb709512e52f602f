.. ==========================================================================
.. r01_first_synthesis.rst  First synthesis of the full RTL
.. ==========================================================================

=============================
r01 First synthesis, full RTL
=============================

1 Run
=====

The first complete RTL (``SHADOWS`` = 4) was synthesized flat at the slow
corner for 1,100 ps, that is the 1,250 ps period less the 150 ps synthesis
margin, by ``make synth``. The run took 111 s and 340 MB.

2 Result
========

The cell classes of the netlist are listed in the next table (from
``reports/synth_cells.txt``).

============  ======  ==========
Class         Cells   Area (um²)
============  ======  ==========
flops          5,791     1,688.7
clock gates      106        29.4
macros             8     5,836.4
ties             197         8.6
buffers        8,009       583.9
inverters      3,678       160.9
logic         43,178     4,589.7
total         60,967    12,897.6
============  ======  ==========

Of the standard cells, 12,582 were LVT and 48,377 RVT, with no SLVT.

3 Diagnosis
===========

The count was 17% over the plan's 52,000 before any repair cell, and the
standard-cell area was 7,061 um² against the plan's 6,500. The slot read
ports were the largest single excess: each slot's eight 32:1 reads mapped
to about 3,400 cells as written. They were rewritten as one decode of each
register number shared by a pair of 32-entry AND-OR trees, which brought a
slot to about 1,570 cells (r03).

Static timing of the netlist with ideal wires showed the redirect input
(``rdr_ckpt`` to ``u_checkpoint.branches``) at -261 ps, which the first
placement confirmed (r02).
