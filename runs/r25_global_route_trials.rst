.. ==========================================================================
.. r25_global_route_trials.rst  Margin losses traced, global-route trials
.. ==========================================================================

==================================================
r25 Margin losses traced, global-route trials
==================================================

1 Run
=====

Run r23 failed the margin target with 44 of the 1,000 worst endpoints losing more
than 60 ps from the clock tree to the finished block, the most 100.4 ps. Every one of
the 20 largest losses starts at ``u_free_int.head_column[5]_reg`` and ends at a shadow
copy of the integer map. This run traces one of those paths and then routes r23's
clock-tree database seven times with other router settings, judged at the global
route as the flow's rules ask.

Each trial is one first global route of ``4_cts.odb`` by
``scripts/global_route_trial.tcl`` (``make global-route-trial``), with the flow's
layers, adjustments and 30 rounds, on one thread pinned to one core, at commit
``532d70c``. It times the block at SS on the global-route estimate and compares the
1,000 worst endpoints with r23's clock-tree record. It repairs nothing. The clock-tree
database of r23 is byte for byte that of run r24, the clean build of the same flow.

2 Cause
=======

The path to ``u_map_int.g_shadow[3].copy_q[183]_reg/D`` runs from the free-list head
at x = 212 um in the south of the centre, west through a chain of placement buffers
along y = 53 um, to the integer map at x = 42 um. The net from ``place26127``
(x = 189.8 um) to ``place26126`` (x = 115.1 um) spans 75 um from east to west. Its
routed wire is 156 um long, 80 um of it on the vertical layers M3, M5 and M7, and the
extraction gives it 87.3 ps of wire delay and a 262 ps slew at its load. The
clock-tree estimate gave it 29.2 ps. The path's slack fell from 148.1 ps to 47.8 ps.

The global route shows the same detour before any repair. Its only horizontal
overflow lies at y = 53.0 to 53.6 um, at x = 111.7, 135.1 and 147.6 um, a few
microns north of the store macros' top edge (y = 49.0 um). That band holds the vector
map's entries (x = 122 to 186 um, y = 49 to 62 um) and carries the integer free list's
tags west to the integer map over the store row. The loss is therefore one of
horizontal capacity in the band above the store row, shared by the integer
free-list-to-map nets and the vector map's own wiring.

3 Trials
========

The global router routes a share of the nets with the worst slack as critical nets
with fewer detours. The flow passed no share, and a share of 10% gave exactly the same
route, so the router's own share is taken to be 10%. The resistance-aware option
assigns layers by wire resistance. The layer trial takes the extracted resistance of
run r23 on M2, M3 and M4 (29.96, 31.55 and 18.13 ohm/um), which is the fix that the
resistance target asks for. The trials are given in the next table.

========================  ========  ========  =========  ========  =======  ============  ============
Trial                     Overflow  WNS (ps)  Over 60    Largest   Route    ``copy_q``    ``available``
                                              ps         loss      (s)      ``[183]``     ``[6]``
========================  ========  ========  =========  ========  =======  ============  ============
flow (no share)           65        -7.1      84         128.6     790      +41.0         +26.5
share 10%                 65        -7.1      84         128.6     785      +41.0         +26.5
share 20%                 89        -41.6     12         157.6     782      +184.2        +1.1
resistance-aware          98        -3.5      87         142.7     816      +45.7         +26.2
share 20%, aware          100       -39.4     10         162.1     1,109    +182.5        +7.5
extracted R, M2 to M4     67        -82.2     162        146.3     1,089    +182.1        -82.2
extracted R, share 20%    73        -59.0     98         127.7     1,015    +184.8        -59.0
========================  ========  ========  =========  ========  =======  ============  ============

The last two columns are the slacks of ``u_map_int.g_shadow[3].copy_q[183]_reg/D`` and
``u_free_int.available[6]_reg/D`` on the estimate. Their clock-tree slacks were 148.1
and 46.0 ps. The routes of the last three trials took longer because they shared
their cores with other sessions.

A share of 20% takes the head's nets into the critical set, and the shadow copies keep
their clock-tree slack. The detour then moves to the integer free list's own window
rows, which lose up to 119 ps and read -41.6 ps at worst, and the largest loss is the
enable of one integer-map entry gate (157.6 ps, still +81.5 ps of slack). Resistance
awareness gains nothing and adds overflow. The extracted resistance changes which
nets are critical, since the router ranks them by slack, and the free-list window
rows then detour, so the estimate agrees with extraction layer by layer while the
route gets worse. It is the second attempt at the resistance target after run r19, and
the first on the side-by-side free-list floorplan.

4 Result
========

No router setting gains in the band above the store row without losing elsewhere in
it. The share of 20% trades 84 endpoints over 60 ps for 12, each at a lower slack, and
the global-route stage repairs what it sees as failing. Run r26 built it from an empty
build folder (commit ``fb23fc9``) and was stopped after its global route, which ended
at -67.1 ps with 144 endpoints over 60 ps after its repair, so it was taken out again.
The extracted resistance was not taken. A fix at the cause would give the band more
horizontal room, or bring the integer free list and the integer map together, and
either needs a reviewed floorplan change and a new run.

Not done: no trial was taken beyond the global route, none repaired, and the cause was
traced on one path only, which the 20 largest losses share.
