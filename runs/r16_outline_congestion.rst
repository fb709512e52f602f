.. ==========================================================================
.. r16_outline_congestion.rst  Outline, map fences and routing demand
.. ==========================================================================

=================================================
r16 Outline, map fences and global-route demand
=================================================

1 Runs
======

The die is now a 4:1 rectangle at the 52% starting utilization. The
frozen netlist's 12,835 um² of cells and macros fill 52.0% of a core of
320.76 x 76.95 um (285 rows), and the core margin of 2.16 um on each side
makes the die 325.08 x 81.27 um (26,419 um², ratio 4.000). Every variant
below started from the same synthesized netlist at this outline and ran
floorplan, global placement and placement on 4 threads. Each placed
block was then globally routed without a clock tree and without repair
(30 rounds at most), and its guides were counted across cut lines by
``scripts/cut_demand.py``. The baseline is r15's placed block, routed the
same way.

The r15 placement was read first. Of the 1,784 integer-map registers,
1,190 lay in the west slot region (x = 20 to 80 um), up to 60 um from the
store macros that they write. The map entry registers drive a third of
the placed wire length (214,000 of 674,000 um of half-perimeter), since
each entry feeds all six slot columns. The busiest cut lines ran through
the slot fences of slots 4 and 5, where the read multiplexers' local wires
fill M2.

2 Variants
==========

The next table gives each variant's placed and globally routed figures.
Slack is at SS with ideal clocks and global-route parasitics, before any
repair.

==========================  ==========  ============  ========  =========  ==========  ========
Variant                     Placement   HPWL (um)     Overflow  GR time    Wire (um)   WNS (ps)
==========================  ==========  ============  ========  =========  ==========  ========
r15 block, 15% on all       r15         715,145       3         15.5 min   1,055,952   -184.8
map fences, 15% on all      diverged    847,553       not run   not run    not run     not run
new outline, 15% on all     +72.2 ps    680,439       7         16.3 min   1,018,604   -153.0
30% on M2, M3, 15% above    +72.2 ps    680,439       434       20.4 min   1,046,293   -157.6
30% M2, M3, 10% M4-M6, 5%   +72.2 ps    680,439       0         7.0 min    992,537     -115.5
same, fences at 0.45        +82.2 ps    662,516       0         11.6 min   959,324     -183.3
==========================  ==========  ============  ========  =========  ==========  ========

The map fences held each map's registers and the cells that only they
fan in from in the strip above the store macros, with a full-height bay
west of ``u_store_sram0`` for the integer map. The maps' cells need
2,762 um², 86% of that strip, and global placement inflated cells by
42% for routability, diverged and fell back to an iteration with 0.196
overflow. The placed wire length rose by 25% and input paths missed by
38.8 ps, so the fences were dropped. The maps stay free, and the six
slot columns pull their registers along the block.

Reserving 30% of M2 and M3 alone pushed the demand up to M4 and M6,
which then overflowed (434). With M4 to M7 at 10% and 5% as well, global
route converged in 18 rounds to 0 overflow, with 6% less wire than at 15%
everywhere. Upper layers hold no cell pin, and the router already counts
their straps, so their reserve only moved wires down to M2 and M3. The
slot fences at density 0.45 in place of 0.6 are wider (10.8 um) and
spread the read multiplexers, which cut the crossings at slot 4's fence
from 3,904 to 3,067 and its M2 use from 95% to 74%.

3 Demand across cut lines
=========================

The next table gives the guides that cross each cut line on the three
horizontal layers (for a horizontal line, the vertical layers), as a
share of the line's tracks outside the macros. Guide boxes overlap at
bends, so the counts run higher than routed wires do. Before is the r15
placement at 15% on every layer; after is the chosen variant.

==========================  ===============  ===============
Cut line                    Before           After
==========================  ===============  ===============
slot 1 fence                3,476 (68.2%)    2,835 (56.2%)
west slots to centre        2,958 (58.0%)    2,947 (58.4%)
centre, over store1         2,136 (73.1%)    2,116 (73.7%)
centre to east slots        3,223 (63.2%)    3,099 (61.4%)
slot 4 fence                4,350 (85.4%)    3,067 (60.8%)
y = 25 um, vertical         5,772 (34.1%)    5,240 (30.1%)
y = 60 um, vertical         9,779 (48.5%)    8,159 (39.5%)
==========================  ===============  ===============

Horizontal demand still sets the limit. The strip above the store macros
carries the map broadcast between the two slot regions at about 74% of
its tracks, and vertical demand stays below half of its tracks.

4 Result
========

The outline, the layer reserves and the fence density are in the flow.
No clock tree, repair or detailed route ran on these variants, so the
routed figures come from the next full run.
