.. ==========================================================================
.. r26_critical_net_share.rst  Critical-net share of 20% in global route
.. ==========================================================================

==============================================
r26 Critical-net share of 20% in global route
==============================================

1 Run
=====

Run r25 found that the integer free list's head-to-map paths lose up to 100 ps from
the clock tree to the routed block because their nets detour in the band above the
store row, and that a critical-net share of 20% in the global router kept those nets
straight on r24's clock tree. Commit ``fb23fc9`` passed that share to the first
global route of the flow. ``make signoff`` of that commit ran on 7 threads pinned to
seven cores from an empty build folder in a clean clone, beside the release run r24.
Its stages up to the clock tree gave the same databases as r24's, byte for byte.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
synthesis          119         0.4
floorplan          16          0.6
global placement   317         1.3
placement          197         2.2
clock tree         203         1.9
global route       1,844       2.9
=================  ==========  ===========

2 Result
========

The global-route stage's report and the correlation script's record of its database
against r24's clock-tree record are compared with r24 in the next table. Every figure
is at SS on the stage's own global-route estimate.

=========================================  ==================  ==================
Figure                                     r24                 r26
=========================================  ==================  ==================
overflow, first route                      65                  69
overflow after the repair's route          1                   4
setup WNS, first route                     -30.6 ps            -48.9 ps
setup WNS after the repair                 -21.1 ps            -67.1 ps
hold WNS after the repair                  -21.2 ps            -4.4 ps
failing endpoints after the repair         8                   7
endpoints losing over 60 ps                138                 144
largest loss                               126.4 ps            144.1 ps
worst endpoint                             ``u_map_int.g_``    ``u_free_int.g_``
                                           ``shadow[0].``      ``window[0].``
                                           ``copy_q[12]``      ``row_q[43]``
=========================================  ==================  ==================

The losses are counted among each database's own 1,000 worst endpoints. On r24 the
endpoints over 60 ps start mostly at ``u_free_int.head_column[5]_reg`` (81) and at
the checkpoint selects (53). On r26 they start at ``u_checkpoint.select[2]_reg``
(48), ``u_checkpoint.redirect_accepted_reg`` (40), the head column (34) and
``u_checkpoint.select[1]_reg`` (14). The repair had reached +15.4 ps on its own
estimate before its last incremental route, which then detoured the free list's
window rows.

The share keeps the head's nets straight in the first route, as run r25 showed, but
the repair and its incremental route move the detours elsewhere in the same band,
and the stage ends 46 ps worse than r24's. The detailed route would have started 67
ps short with 4 overflow, against the rule of starting only at 0 overflow and with
setup nearly met, so the run was stopped at the start of its detailed route.

3 Outcome
=========

The share was taken out again, and the flow of the head equals that of run r24. The
margin target stays open. The attempts on it are r22 (free-list macros side by side,
1 endpoint over 60 ps), r25 (router settings on one clock tree) and r26, and each
moved the detour within the band above the store row without removing it. A fix at
the cause needs more horizontal room there, or the integer free list and the integer
map brought together, which is a floorplan change that needs its own review.

Not done: no detailed route, ECO or sign-off of this run.
