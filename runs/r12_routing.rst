.. ==========================================================================
.. r12_routing.rst  Route of the r10 tree
.. ==========================================================================

=========================
r12 Route of the r10 tree
=========================

1 Run
=====

Routing is now two stages. The global-route stage writes
``5_1_global_route.odb`` with its repair, and the detailed-route stage
starts from it and stops after 33 rounds. This run's global-route
database was written at commit ``1049793`` by the single route stage of
that commit, whose commands the new global-route stage repeats, and was
not computed again. Its figures come from that stage's log:

=============================  ===============================================
Step                           Figure
=============================  ===============================================
global route, 30 rounds        overflow 34, 23 minutes
setup repair (10 ps margin)    -229.5 ps on 738 endpoints to -74.2 ps on 2
functional hold repair         -51.5 ps to +20.0 ps, 169 delay cells
scan-hop hold repair           -57.4 ps to -35.7 ps, no cell added
=============================  ===============================================

The detailed route ran on 8 threads at commit ``758ea83`` in 9,214 s of
routing (9,388 s for the stage, 14.3 GB). The router's count fell from
77,459 markers after the first round to 52 after the 17th and 2 after
the 33rd, both metal spacing on M3 against VSS near x = 207.7 um. These
counts equal those of the unbounded route of the same database at commit
``1049793``, which still had 2 markers after 44 rounds. No net
breaks an antenna rule. The wire is 969,102 um with 1,098,437 vias.

2 Routed timing
===============

The flow's timing on the extraction of the routed block is given in the
next table (slow corner for setup, fast for hold).

=============  =========  ===========  =======  ===========  =======
Group          Setup WNS  Setup TNS    Failing  Hold WNS     Failing
               (ps)       (ps)                  fast (ps)
=============  =========  ===========  =======  ===========  =======
core_clk          -162.3    -64,616.5    1,169        -30.4      108
ctl_clk           +438.3          0.0        0        +12.5        0
inputs              +7.8          0.0        0        -18.3        2
outputs            -13.6        -45.1        8        +32.3        0
memory_read        +23.0          0.0        0       +160.9        0
memory_write       -51.3       -502.3       26         +6.8        0
=============  =========  ===========  =======  ===========  =======

Against r09 on the r08 tree, memory-write setup improved from -586.9 to
-51.3 ps and core_clk from -181.0 to -162.3 ps. The worst core_clk path
runs from ``u_free_int.head_column[2]_reg`` to the shadow copy
``u_map_int.g_shadow[1].copy_q[167]_reg``. It passes a hold cell at the
flop's output (103.5 ps), and a BUFx2 behind 43.6 fF of wire takes
238.9 ps:

    2    1.8   57.2  103.5  479.0 ^ hold33455/Y (HB4xp67_ASAP7_75t_R)
    2   11.0   66.9  238.9 1336.5 v place21244/Y (BUFx2_ASAP7_75t_L)
                            -162.3   slack (VIOLATED)

The routed core_clk tree has 296.8 ps of skew and 192.8 ps of clock-pin
slew at the slow corner (100 pins over 60 ps). The worst data slews are
the SE pins of the map-shadow registers and clock gates, about 705 ps,
on a ``scan_en`` branch that electrical repair does not see while the
constraints hold the enable constant. The ECO stage now frees the enable
for its electrical repair.

3 Still open
============

The route report prints the global-route figures without a line break
before the slew table. The two M3 markers go to the ECO stage.
