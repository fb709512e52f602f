.. ==========================================================================
.. r05_macro_orientation.rst  Macro pin edges turned to their logic
.. ==========================================================================

======================================
r05 Macro pin edges turned to logic
======================================

1 Diagnosis
===========

The congestion report of the r04 placement was read gcell by gcell. Of
the overflow of the previous flow (17,547 on the same floorplan), about
8,700 lay in the band over the first store macro (x 86 to 121 um, y below
47 um) and about 2,400 over the free-list column (x 209 to 218 um). In
both places only M6 crosses the macro. The first store was mirrored, so
its pins faced east, but 1,400 of the 2,196 flip-flops of the integer
map's shadow copies, which read and write it, were placed west of it:
196 read and 204 write nets ran the full 33 um width of the macro on M6.
The free-list column faced west while about 1,300 of its connections went
to free-list logic east of it. The map block with six shadow copies needs
about 3,650 um², which is all of the strip above the stores, so the
placer spreads the integer map west and the vector map east, and the
plan's orientations no longer face the logic.

Fencing the six slots' read multiplexers into their slot columns, tried
first on a copy of the flow, lowered the overflow to 10,190 but cost
3,860 cells, because the read ports' hierarchy had to be kept through
synthesis. It was not taken.

2 Fix
=====

The first store macro is turned to R0 (pins west) and the free-list
column to MY (pins east). The floorplan check's orientation table follows.

3 Result
========

The run reused the r04 netlist (floorplan 10 s, global placement and
placement about 5 minutes). The global route of five rounds is compared
in the next table.

=======  ======  ======  ======  =======  ========  ======
Run      M2      M4      M6      Total    WNS (ps)  Cells
=======  ======  ======  ======  =======  ========  ======
r04       3,517  11,090   9,623   24,311      81.4  52,003
r05         762   1,788   3,091    5,658      82.2  51,609
=======  ======  ======  ======  =======  ========  ======

Placed setup slack is positive in every group (core_clk +82.5 ps, inputs
+87.5, outputs +83.2, memory read +82.2, memory write +97.0, ctl_clk
+499.9). Utilization is 52.7% at the floorplan. The floorplan and scan
check passes.

4 Still open
============

5,658 of overflow remains, most of it on M6 and M4 above and beside the
store macros, so detailed routing has not been started. A copy of the
flow that added the read-port fences to this change reached 1,531, which
shows where the rest comes from, at the price of 3,860 cells. No full
effort global route, clock tree, hold analysis or fast corner was run.
