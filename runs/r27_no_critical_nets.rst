.. ==========================================================================
.. r27_no_critical_nets.rst  Global route with no critical nets
.. ==========================================================================

==============================================
r27 Global route with no critical nets
==============================================

1 Run
=====

Runs r25 and r26 showed that the global router's choice of timing-critical nets
decides which nets detour in the band above the store row, and that the choice moves
with the layer resistances. Run r27 takes the choice away. The router is given a
critical-net share of 0, so that it routes by congestion alone, and the layer table
takes the extracted resistance of M2, M3 and M4 from run r24, which the resistance
target asks for and which then no longer changes the route.

Two trials first routed r24's clock-tree database once each with
``scripts/global_route_trial.tcl``, on one thread, with the share of 0 and the kit's
or the extracted resistance. The global-route stage of the flow, with both changes
(commit ``21b3965``), then ran on r24's clock-tree database on
8 threads pinned to eight cores, in an OpenROAD session of its own with the
technology set-up of that commit. No detailed route was run, since one would not have
ended in the time left, and the stage did not meet the rule for starting one.

2 Result
========

The trials are given in the next table with run r25's trial of the flow's settings on
the same database. Every figure is at SS on the global-route estimate, and the loss
is counted among the 1,000 worst endpoints against r24's clock-tree record.

=========================  ========  ===========  ========  =======  ========  =====
Trial                      Overflow  Wire (um)    WNS (ps)  Over 60  Largest   Route
                                                            ps       loss      (s)
=========================  ========  ===========  ========  =======  ========  =====
share 10%, kit R (r25)     65        1,035,499    -7.1      84       128.6     790
share 0, kit R             0         1,009,150    +42.6     0        51.7      668
share 0, extracted R       0         1,009,150    +46.9     0        32.2      674
=========================  ========  ===========  ========  =======  ========  =====

With no critical nets the router found a route with no overflow in fewer rounds and
2.5% less wire, and the route is the same with either resistance table. The integer
map's shadow copies keep their clock-tree slack (``copy_q[183]`` +180.7 ps against
+41.0 ps), and no endpoint loses more than 60 ps.

The global-route stage of the flow gave the figures of the next table against r24's.

=========================================  ==========  ==========
Figure                                     r24         r27
=========================================  ==========  ==========
overflow, first route                      65          0
overflow after the repair's route          1           3
setup WNS, first route                     -30.6 ps    +46.9 ps
setup WNS after the repair                 -21.1 ps    -40.1 ps
hold WNS after the repair                  -21.2 ps    -7.3 ps
endpoints over 60 ps after the repair      138         35
stage time                                 2,370 s     1,621 s
=========================================  ==========  ==========

The first route met the rule for starting the detailed route by a wide margin. The
stage's repair then lost 87 ps. Its repair of electrical limits and hold added cells,
legalization moved cells by up to 6.6 um, and the last incremental route left 3
overflow. The worst endpoints after the repair are the egress slots of slot 5 read from
the integer map (``g_egress[5].slot_q[29]_reg/D``, -40.1 ps, from
``u_map_int.g_entry[5].entry_q[0]_reg``) and the integer free list's available counts
(-13.2 ps, from a shadow copy). Among the 1,000 worst endpoints after the repair, 35
lose more than 60 ps against the clock tree, against r24's 138 at the same point.

Each of the two worst paths after the repair holds one net with an extreme load, as
the lines below from its timing report show (fanout, load in fF, slew in ps, delay in
ps). The egress path's placement buffer drives 94.7 fF, and the next buffer takes
555 ps. The free-list path's shadow-copy register drives 59.2 fF itself. Both are
electrical misses that the first route did not have, and they point to the repair's
incremental route or to its removal of three buffers (RSZ-0026). The nets were not
traced further.

::

    1   94.7  381.2   76.1  518.4 ^ place31575/Y (BUFx3_ASAP7_75t_L)
    1   13.6   87.2  555.2 1073.5 ^ place31574/Y (BUFx3_ASAP7_75t_L)
    2   59.2  778.3  245.1  583.9 ^ u_map_int.g_shadow[2].copy_q[290]_reg/QN

A second trial of the stage (commit ``788554d``) ran the electrical repair once more
after the last incremental route, with another incremental route after it, on the same
clock-tree database and 8 threads (1,695 s). It brought the overflow after the repair
from 3 to 1 and left the setup WNS at -40.1 ps, so it did not reach the two paths
above. The stage has no setup repair after its last incremental route, and that is
the next thing to try.

3 Outcome
=========

The stage ended 40 ps short with 3 overflow, against the rule of starting the
detailed route only at 0 overflow and with setup nearly met, so the change was taken
back and the head's flow equals run r24's. The trial is the third attempt at the
resistance target, after runs r19 and r25, and the first in which the extracted
figures leave the route unchanged. It points to the next step: keep the share of 0
and the extracted resistance, and repair setup once more after the stage's last
incremental route, judged at the global route, before a full run.

Not done: no detailed route, ECO or sign-off of this change, and no trace of the two
overloaded nets.
