.. ==========================================================================
.. r37_spare_reach_run.rst  Spare clusters within the reach, stopped at global route
.. ==========================================================================

====================================================================
r37 Spare clusters within the reach, run stopped at the global route
====================================================================

1 Run
=====

Run r37 is ``make signoff THREADS=8 RECORD=1`` of commit ``0ca04e2`` in a clean clone
beside the project's checkout, with an empty build folder, on 8 threads pinned to seven
cores (8 to 14), from 18:07 on 2026-12-27, beside run r36 on cores 0 to 7. Commit
``0ca04e2`` is run r36's commit ``f0c071b`` (the ``ctl_clk`` root cell and the clock
port nets without the trunk rule) with one more change, in the spare-cell clusters of
the placement stage (``flow/lib/spares.tcl``, design specification, section 8.5):

* A register whose nearest open row point 4.32 um clear of the macro keep-outs lies
  more than 23 um away (the 25 um reach less 2 um for legalization and later moves)
  takes the nearest point 2.16 um clear instead, if that is nearer.
* The clusters are chosen farthest-first among the registers, where the flow had
  chosen them among the registers' open points.
* Past the count of the 1% share, clusters are added while a register that its own
  point would bring within 23 um lies farther from every cluster.

The run was stopped after its global route, at 19:40, because that route lost 47 ps
against r36's on the same floorplan and ended its second route with 76 overflow. Its
stage times were 284 s (synthesis), 561 s (global placement), 369 s (placement), 445 s
(clock tree) and 3,780 s (global route), about twice r34's on this machine, with both
runs side by side.

Before the run, the placement stage's spare step alone was run on r36's global
placement, on one thread and outside the flow, with the flow's rule and with the new
one at four distances for the switch to the smaller clearance. It wrote no database.

::

    rule                         clusters  past 25 um  worst (um)  95% (um)  clusters in the
                                                                              smaller clearance
    flow's rule (r36)                  46         355        53.6      27.1       0
    new rule, switch at 12.5 um        47           0        22.9      18.1      11
    new rule, switch at 16 um          47           0        23.0      18.1      10
    new rule, switch at 20 um          48           0        22.6      18.9       7
    new rule, switch at 23 um          54           0        23.6      18.4       3

The run used the switch at 23 um, which puts the fewest clusters in the smaller
clearance. Those three clusters stand in the pin channels of the store macros: at
(122.5, 5.8) and (124.9, 31.5) um between ``u_store_sram0`` and ``u_store_sram1``,
and at (202.7, 2.8) um between ``u_store_sram2`` and ``u_free_sram_int``.

2 Result
========

The placement stage placed 54 clusters, 648 spare cells (1.19% of the design cells)
and 54 tie cells, with the worst reach 23.6 um and 95% of the registers within 18.4 um
(``reports/3_place_spares.txt``). The clock tree's setup WNS was within 0.5 ps of r36's. The global route gave the figures below, beside r36's.

::

                                      r36        r37
    global-route overflow               0          0
    setup WNS at global route       +33.2 ps   -13.9 ps  (u_free_int.available[6]_reg/D)
    overflow after its repair           0         76  (74 on M7)
    setup WNS after its repair      +40.3 ps   +31.0 ps
    hold WNS after its repair        +0.7 ps    -6.0 ps

The second route gave up the trunk rule on ``clock_control_trunk_0_net`` to reduce
congestion (GRT-0273).

3 Trials on r37's clock tree
============================

Three trials ran the flow's global-route stage (``flow/lib/global_route.tcl``) on a
changed copy of r37's clock-tree database, each in a session of its own on 8 threads
pinned to cores 8 to 14, with no other change to the flow. Neither database went
further.

* t37a: the three clusters in the store pin channels (``spare_08``, ``spare_22``,
  ``spare_32``, 39 cells with their ties) removed. 19:41 to 20:40.
* t37b: t37a's database with the trunk rule on M6 alone (twice the spacing on M6, the
  default on M7) for its 23 trunk nets. 20:40 to 21:11.
* t37c: r37's own database, the three clusters kept, with the trunk rule on M6 alone
  as in t37b. 21:12 to 22:03.

::

                                      r37        t37a       t37b       t37c
    three channel clusters            kept     removed    removed      kept
    trunk rule on                    M6, M7     M6, M7       M6         M6
    global-route overflow               0          0          0          0
    setup WNS at global route       -13.9 ps   +21.3 ps    -7.9 ps   -33.7 ps
    overflow after its repair          76         75          0         79
      of it on M7                      74         71          0         74
    setup WNS after its repair      +31.0 ps   +17.9 ps   +38.1 ps   +11.8 ps
    hold WNS after its repair        -6.0 ps    -5.6 ps    -1.5 ps    -8.8 ps

4 Outcome
=========

The new rule meets the reach of section 8.5 at the placement stage, with every one of
the 5,907 registers and clock gates within 23.6 um of a cluster, for 8 more clusters.
Its block's global route did not reach r36's, and the run is not carried further.

The trials do not pin the loss on the clusters in the pin channels. Without them
(t37a) the first route read +21.3 ps, 35.2 ps better than r37, but t37b, which differs
from t37a only in the rule of 23 trunk nets on M7, read -7.9 ps on the same
placement, and t37c, which differs from r37 in that rule alone, read -33.7 ps: the
first route's estimate moves by 30 ps and more with changes that do not touch the
paths that it names (``u_free_int.available[6]_reg/D`` in r37 and t37b). The change
stays out of the flow and the reach stays open (design review, row 60).

Nor do they pin the overflow after the repair, the cause of design review, row 54, on
the trunk rule. With the port nets already free of the rule, the second route
overflowed on M7 at r37's placement with or without the three clusters (76 and 75).
Taking the rule off M7 for every trunk net cleared it without the clusters (t37b, 0)
and not with them (t37c, 79, 74 on M7). Trial t36a on r35's clock tree had reached 0
by taking the rule off the port nets alone, and r37 shows that this was not enough on
another placement. Where on M7 the overflow of r37, t37a and t37c lies was not read:
the flow's congestion report lists only the horizontal overflow, and none of the three
wrote its guides. That reading comes before the next change to the rule.

5 Where the overflow lies
=========================

On 2026-12-28 the guides that r37's global-route stage wrote into its database were
read against the M7 straps (``scripts/strap_guides.tcl``, ``make strap-guides``). The
global-route grid has 570 columns of 0.57 um, and in 20 column spans every M7 track
lies under a strap, widened by the layer's spacing and half its width. On r37 the
vertical M7 guide edges in those spans all belong to clock nets, on r36 none do.

::

                                      r36        r37
    router's M7 overflow, second route  0         74
    M7 guide edges under a strap, clock nets       0         87
    M7 guide edges under a strap, other nets      21          0
    nets                     _26332_ (21)   clock_branch_86_net (26),
                                            clock_branch_75_net (14),
                                            clock_tile_1_1_net (9), 7 more
                                            tile and branch nets

The clock nets above the leaves route on M6 and M7 alone (design specification,
section 8.4), so their vertical runs have M7 and nothing else. The global router's
first, two-dimensional pass sums the capacity of M3, M5 and M7 in a column, and lays
a clock run into a column where M7 has no track. Each of those nets has its driver or
a load with a clock pin in such a column: ``clock_branch_86`` at x = 284.16 um under
the strap from 283.89 to 284.43 um, ``clock_branch_75`` and four clock gates at 251.8
to 253.6 um at the east edge of slot fence 3, ``clock_branch_17`` and ``_18`` at
58.36 um at the east edge of slot fence 1. The slot fence edges fall under M7 straps,
and legalization puts tree cells that the tree builder places in a fence at its edge.

Two trials routed r37's repaired placement again, each as the stage's first route in
a session of its own on 4 threads (cores 0 to 7), and wrote no database to the flow.

::

                                      t38a       t38b
    clock layers                     M6-M7      M5-M7
    overflow                           76          0
      of it on M7                      74          0
    route time                      1,077 s      378 s
    setup WNS, estimate              +31.0 ps   -11.6 ps
    core_clk register clock pins, mean (ps)   338.7      343.2
    core_clk, 2nd to 98th percentile (ps)   45.8       41.5
    ctl_clk mean against core_clk (ps)   -10.4       +1.0
    clock wire on M5 / M7 (um)    1,469 / 2,537   3,368 / 80

The fresh route repeats the stage's second route exactly (t38a), so the overflow
comes from the placement and not from routing twice in one session. With M5 open to
the clock nets the route ends with none (t38b), but the router then takes nearly all
the vertical clock wire from M7 to M5, whose resistance is 19.3 ohm/um against 12.5,
the ``ctl_clk`` mean moves 11.4 ps later against ``core_clk`` on this estimate, and
the estimate's worst path loses 42.6 ps, on a launch clock 12.5 ps later. The flow
therefore keeps the clock layers and moves the tree cells instead (run r38).
