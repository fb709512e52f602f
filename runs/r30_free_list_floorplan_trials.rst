.. ==========================================================================
.. r30_free_list_floorplan_trials.rst  Integer free list beside its map
.. ==========================================================================

=====================================================
r30 Floorplan trials: integer free list beside its map
=====================================================

1 Run
=====

On release run r29 all 8 endpoints that lose more than 60 ps from the clock tree to the
finished block start at the integer free list's head, at x = 212 um, and end at the
integer map's shadow copies near x = 42 um (design review, row 48). Run r30 moved the
integer free-list macro to the west end of the store row, beside the map that its tags
are written into, and judged each variant through global route, before any detailed
route. Every trial started from the same synthesized netlist, with the setup margins
of commit ``910cd1d`` (placement 70, clock tree 30, global route 40 ps), on 4 threads
in a build folder of its own. One more trial, M, kept r29's floorplan with the same
margins. The variants are on branches of their own.

=======  ==========  ================================================================
Trial    Commit      Floorplan
=======  ==========  ================================================================
A        ``38d47d2`` integer free-list macro west of store0, R0, pins facing west
B        ``dffa96f`` as A, MY, pins facing east into a channel shared with store0
C        ``0edd69a`` r29's row, the pop registers of each free list bounded over
                     store0 to store1 (integer) and over store2 (vector)
D        ``d21fc0d`` as A, the row one grid step east, the pop registers bounded over
                     the free-list macro and store0
E        ``82f9b02`` as D, each group bounded directly north of its own macro at the
                     slot fences' density (0.45)
M        ``910cd1d`` r29's floorplan
=======  ==========  ================================================================

Before any stage past placement, the changed floorplan was worked through case by case
against the requirements and sections 8.1 to 8.4 and 9.1 to 9.3 of the specification,
on A's and B's placements. That reading found that the integer free list's logic does
not follow its macro: its head, window and tail registers went to x = 10 to 25 um,
beside the shadow copies of the record's head fields and west of slot 0, while the push
staging stayed beside the history macros at x = 265 to 300 um. Several one-cycle paths
then crossed the block: the history output to the staging registers (261 um), the
staged tags into the pop window (245 um), the tags to slot 5's egress register (about
280 um against the 125 um of section 9.3) and the rename enable, which joins the two
free lists' availability 265 um apart. It also found that store1's integer head fields
(record bits 288 to 353) now cross slot columns 0 to 2 on a restore, against the rule
of section 8.1, that A left 6.48 um between slot 2's fence and the macro's pin edge,
and that B's shared channel, sized over the taller macro, is 86% full with its hold
buffers. Trials C to E bound the pop registers to answer the first finding, and D and
E moved the row one grid step east for the third.

2 Result
========

Slack is at SS with the flow's own estimate. Placement overflow is the global router's
estimate at the placement stage, and the global-route figures are the stage's own, on
its first route and after its repair and second full route. The loss is from the clock
tree to the end of the global-route stage among that stage's 1,000 worst endpoints.

===========================  =========  =========  =========  =========  =========
Figure                       r29        A          B          E          M
===========================  =========  =========  =========  =========  =========
threads                      8          4          4          4          4
placed HPWL (um)             712,641    750,747    761,020    707,795    712,631
placed setup WNS (ps)        +83.6      +58.4      +65.2      +58.5      +71.3
placement overflow estimate  2,453      4,946      5,572      3,809      2,358
first route, overflow        0          stopped    stopped    99         70
after repair, overflow       0          n/a        n/a        57         67
setup WNS after repair (ps)  +35.8      n/a        n/a        -95.3      +26.2
endpoints losing over 60 ps  2          n/a        n/a        401        12
largest loss (ps)            80.2       n/a        n/a        280.1      113.7
===========================  =========  =========  =========  =========  =========

A and B had not reached 0 overflow after three sets of 30 extra rounds, in which the
router gave up the trunk rule of three clock nets, and were stopped after 37 minutes of
global route. C's global placement had not converged after 2,100 iterations (overflow
0.4 to 0.5) and was stopped. In D the placer spread the 145 bounded registers of each
group over the whole of its large region, as a region of its own at 3% density, and
the placed wire rose to 1,154,049 um, so D was stopped after placement. E kept the
placed wire of r29 but lost 25 ps of placed slack, its first route ended with 99
overflow after 60 rounds, and its repaired block read -95.3 ps. Its worst losses run
from the integer map's entries to the egress registers of slots 3 to 5, and from the
vector free list's head to the egress of slots 1 and 2, across the whole block.

The guides of the global-route databases crossing the main cut lines are given in the
next table, as a share of each line's tracks outside the macros (``scripts/cut_demand.py``).
E's row stands 19.4 um further east, so its line at 100 um runs through the pocket
between the integer free-list macro and store0.

=====================  ========  ========  ========
Cut line               r29       E         M
=====================  ========  ========  ========
x = 72.4 um (slot 2)   76.2%     60.9%     77.4%
x = 100 um             71.6%     69.6%     71.1%
x = 135 um (store1)    86.0%     79.5%     88.8%
x = 175 um (store2)    80.8%     76.0%     81.0%
x = 212 um             66.0%     79.2%     67.4%
y = 53 um, vertical    38.6%     44.1%     40.9%
=====================  ========  ========  ========

M, r29's floorplan with the new margins, also ended its first route with 70 overflow,
66 of it on M7. The same first route without the clock trunk rule, on M's clock-tree
database, reached 0 overflow in 14 rounds. On r29's own placement the router had dropped
that rule on ``clock_control_trunk_0_net`` (GRT-0273) before it reached 0; the routed
block of r29 still keeps the double spacing on that net (96 nm to its nearest
neighbour on M6, against the 64 nm rule). The trunk rule therefore decides whether a
placement near r29's routes clean, and thread count, margins and the spare cells each
moved the result across that edge.

3 Outcome
=========

No variant that moves the integer free list measured better than r29's floorplan at
the same margins (M): each placed with 6 to 13 ps less slack, and E, the best of them,
ended the global-route stage at -95.3 ps against +26.2 ps, with 401 endpoints over
60 ps against 12, because the free lists' tags and the map entries then cross the
block to the slot columns on the far side. M itself ended with 67 overflow, against
E's 57, for the reason given above. The release run r31
keeps r29's floorplan with the new margins and the spare cells. The margin loss stays
open, with these trials as its fifth attempt. The better fix at
the cause needs the pop window and the head tags of each free list at the centre of
their consumers, the map and all six slot columns, which a move of the macro alone does
not give. No detailed route was run in this record.
