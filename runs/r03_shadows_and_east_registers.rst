.. ==========================================================================
.. r03_shadows_and_east_registers.rst  SHADOWS setting and placed timing
.. ==========================================================================

===========================================
r03 SHADOWS setting and the placed timing
===========================================

1 Run
=====

After the r02 fixes (east inputs registered at the port, no output from
the reset register, direct restore flags), the RTL was synthesized with
``SHADOWS`` at 2, 4 and 6 to set the parameter, and the chosen setting was
taken through ``make place`` (synthesis 121 s, floorplan 11 s, global
placement 178 s, detailed placement and repair 183 s, 2.2 GB peak).

2 Setting SHADOWS
=================

The synthesis counts are given in the next table. The counts at 2 and 6
come from an RTL revision a few minutes older than the final one, whose
count at 4 was 62 cells higher (48,872 against 48,810).

=======  =======  =========  ===========  ==============
SHADOWS  Flops    Synthesis  Placed       Note
=======  =======  =========  ===========  ==============
2          4,333     44,977  not placed
4          5,801     48,872  49,392       placed before the final RTL
6          7,257     51,164  52,458       chosen
=======  =======  =========  ===========  ==============

Placed counts are without taps and fill, and synthesis counts include the
8 macros. Each pair of shadow copies adds about 1,460 flip-flops and 2,000
to 2,300 cells after synthesis, so only 6 brings the placed count near the
planned 52,000 (0.9% over it). ``SHADOWS`` is therefore 6, and the remaining gap to the
plan is within the accuracy of the estimate. The plan had counted about
1,450 cells for each copy, so the measured copies are smaller and the map
read ports larger than planned (section 9.5 of the specification).

3 Result
========

The outline is 326.16 x 84.24 um (core 321.84 x 79.92 um). Utilization is
52.5% at the floorplan and 53.5% after placement. 52,458 cells are placed
(7,257 flops, 110 clock gates, 7,141 buffers, 2,353 inverters, 35,416
other logic, 181 ties), plus 3,708 taps. The standard cells are 33.3% LVT,
66.4% RVT and 0.3% SLVT. Placed setup slack at the slow corner, with ideal
clocks, is given in the next table.

=============  =========  ========  ========  =======
Group          Endpoints  WNS (ps)  TNS (ps)  Failing
=============  =========  ========  ========  =======
core_clk          14,061      83.8       0.0        0
ctl_clk               89     523.6       0.0        0
inputs               545      81.8       0.0        0
outputs              403      94.5       0.0        0
memory_read        1,819      88.0       0.0        0
memory_write       1,335      96.7       0.0        0
=============  =========  ========  ========  =======

Every group ends near the 80 ps placement margin, which repair works to.
The worst path runs from the registered resolve number through the
free-list availability into the SRAM read row of the vector free list.

3.1 Congestion
--------------

A global route of the placed block on M2 to M7 shows the overflow of the
next table (from ``reports/3_place_congestion.txt``).

=====  ========  =======  ========
Layer  Resource  Usage    Overflow
=====  ========  =======  ========
M2      554,401   54.8%      3,581
M3      733,943   49.4%         30
M4      570,777   49.5%      9,866
M5      607,177   28.0%         38
M6      475,677   50.5%      7,424
M7      451,960    7.8%         13
=====  ========  =======  ========

The overflow (20,952 in total, against 14,833 with four shadow copies)
lies on the horizontal layers of the centre region, most of it in the
rows of the store macros. The macros block M1 to M4 over 60% of the core
height there, so only M6 crosses them. The map block with six shadow
copies does not fit the 131.5 x 33.1 um strip above the macros, so the
placer spread the map flip-flops into the west slot region, and the store
data and restore wiring cross the macro rows (design review, row 15).
The picture ``doc/images/place_congestion.png`` shows it. This is the risk
that the requirements name, and it must be removed before detailed
routing: the next run moves the map broadcast onto more of the height
(lower placement density in the centre, routability-driven placement) and
is judged at global route first.

4 Not checked
=============

The clock tree is ideal here, no hold analysis was made, and the fast
corner was not timed.
