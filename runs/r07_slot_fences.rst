.. ==========================================================================
.. r07_slot_fences.rst  Four shadow copies and slot fences
.. ==========================================================================

==========================================
r07 Four shadow copies and slot fences
==========================================

1 Diagnosis
===========

With ``SHADOWS`` set back to 4, the RC table raised to the extracted
figures and routability-driven placement, the five-round global route of
the placed block overflowed by 19,225, against 5,658 in r05. Of that,
13,277 lay over the second and third store macros (gcells with M6 alone)
and most of the rest in the strip above them, between x = 120 and
180 um. The nets there were read back from the congestion report: about
260 run between the second store macro and logic on both sides of it, and
most of the others are repeater chains of the map broadcast. The placer
had packed the 48 map read ports next to the maps, above the stores,
instead of in the slot columns that the plan gives them. The same
placement without routability-driven mode overflowed by 14,837, so that
mode was not the cause.

2 Fix
=====

The floorplan fences each slot's read and bypass logic in a strip in the
middle of its slot column (specification, section 8.1). The cells are
found by tracing back from the slot's output registers and keeping those
that no other slot's registers reach, so synthesis stays flat and no cell
is added. Legalisation may now move a cell 60 um across and 30 um up or
down, because repair had left a 16-drive buffer inside the second store
macro.

3 Result
========

The next table compares the placed block before and after the fences.
Both have four shadow copies, the raised RC table and routability-driven
placement.

==============  ======  ======  ======  =======  =========  ========  ======
Placement       M2      M4      M6      Total    Wire (um)  WNS (ps)  Cells
==============  ======  ======  ======  =======  =========  ========  ======
no fences        2,912   7,687   8,562   19,225    877,520      80.6  50,607
slot fences        174     413     688    1,292  1,055,839      71.3  52,150
==============  ======  ======  ======  =======  =========  ========  ======

The fences hold 13,015 cells (1,975 to 2,423 a slot, 8.6 um wide). The
wire grows by 20% and the placed cells by 1,543 buffers, because the maps
now broadcast to the slot columns as the plan intended. Synthesis gives
48,820 cells with the eight macros, and utilization is 52.7% at the
floorplan and 53.8% placed. Setup slack is positive in every group at the
slow corner with ideal clocks (core_clk +81.9 ps, inputs +71.3 ps).

4 Still open
============

The five-round estimate is not a full global route. The outline is
317.52 x 82.08 um, which follows the smaller netlist.
