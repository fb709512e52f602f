.. ==========================================================================
.. r09_routing.rst  Global route and repair of the clock-tree database
.. ==========================================================================

=========================================
r09 Global route and repair of the tree
=========================================

1 Global route
==============

The first global route of the r08 database ran at the placement stage's
adjustment, 75% of each layer's tracks. It had not converged after 50
rounds (about an hour), and the stage then stopped on its report path,
which was not substituted. A second copy at 85% of the tracks did not
converge in 50 rounds either. The route stage now sets 85% in the block's
routing file, stops after 30 rounds (17 minutes) and goes on to detailed
routing with the overflow written down. The next table gives the final
global route.

======  ==========  =========  =========  ========
Layer   Resource    Demand     Usage      Overflow
======  ==========  =========  =========  ========
M2         603,649    332,939     55.2%         11
M3         755,525    415,967     55.1%          0
M4         596,207    310,501     52.1%         20
M5         650,370    251,129     38.6%          1
M6         517,514    256,690     49.6%          7
M7         491,917     65,274     13.3%          1
Total    3,615,182  1,632,500     45.2%         40
======  ==========  =========  =========  ========

The wire is 1,093,193 um over 58,002 nets.

2 Repair on global-route parasitics
===================================

Electrical repair inserted 282 buffers on 150 nets with slew misses.
Setup at the slow corner was -218.6 ps on 1,124 endpoints, led by the
enables of the map entries' clock gates, which sit on the early gate
level of the tree. Repair at a 10 ps margin (20 buffers removed, 445
cells resized, 367 of them to another threshold, 37 buffers inserted)
left one endpoint, ``u_control.error_seen[0]_reg``, at -84.3 ps.
Functional hold repair then added 40 delay cells, and the scan hops
showed 454 hold misses, the worst -102.1 ps at
``u_history.trim_write_reg/SI``, against none on placement parasitics
after the tree.

3 Detailed route
================

The second route of the r08 database (commit ``437cbe7``, before the
branch buffers of r10) ran the global route and repair again with the
same figures, then detailed routing in 7,171 s. It ended with no router
marker and no antenna net. The whole stage took 12,550 s and 18.1 GB on
8 threads. Timing on the extraction of the routed block is given in the
next table (slow corner for setup, fast for hold).

=============  =========  ===========  =======  ===========  =======
Group          Setup WNS  Setup TNS    Failing  Hold WNS     Failing
               (ps)       (ps)                  fast (ps)
=============  =========  ===========  =======  ===========  =======
core_clk          -181.0    -39,443.8      911        -51.2       41
ctl_clk           +432.2          0.0        0        +12.0        0
inputs             -59.3        -59.3        1        +19.6        0
outputs            +77.2          0.0        0         +5.1        0
memory_read        -16.1        -24.1        2       +179.0        0
memory_write      -586.9     -3,697.7      103        -10.6       10
=============  =========  ===========  =======  ===========  =======

The routed core_clk tree has 325.0 ps of skew and 264.7 ps of clock-pin
slew at the slow corner (155 pins over 60 ps), against 262.6 ps and
185.4 ps on placement parasitics. The routed clock wires are slower than
the M5 estimate, and the memory-write misses follow the late macro
clocks.

The project's RC correlation passes on this block (M2 -2.0%, M3 -2.3%,
M4 -4.2%, M5 -6.6%, M6 +1.4%, M7 -2.1%, limit 10%), so the raised RC
table holds. The margin check fails: 25 of the 1,000 worst endpoints lose
more than 60 ps against the r08 tree, the most 180.0 ps at
``u_map_int.g_shadow[1].copy_q[337]_reg/D``.

4 Still open
============

The ECO, GDS and the full sign-off run have not run on this database,
and it was built on the r08 tree, which r10 has since replaced. The
paths behind the routed misses are not yet read.
