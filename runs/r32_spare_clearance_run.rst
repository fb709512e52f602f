.. ==========================================================================
.. r32_spare_clearance_run.rst  Full run with the spare clusters clear of the macros
.. ==========================================================================

=======================================================
r32 Spare clusters clear of the macros, full run
=======================================================

1 Run
=====

Run r32 is ``make signoff THREADS=8 RECORD=1`` of commit ``9c7aa8d`` in a clean clone
beside the project's checkout, with an empty build folder, on 8 threads pinned to
eight cores (0 to 7). Against release 1.1 as first recorded (commit ``ec1d04b``, run
r31) it keeps the spare clusters 4.32 um clear of every macro keep-out and puts the
five north-edge pins between two M7 straps, the changes of the trial on ``50d81f7``
(run r31 record, section 3). It was started as the candidate for release 1.1 and kept
running as the fallback once run r33 was started beside it. The stages are given in
the next table.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r31 (s)
=================  ==========  ===========  ==========
technology         3           0.1          3
synthesis          139         0.4          113
floorplan          14          0.6          12
global placement   262         1.2          387
placement          230         2.2          180
clock tree         233         1.8          200
global route       2,236       2.8          1,809
detailed route     4,466       13.7         5,631
ECO, repair        348         4.9          234
ECO, route         1,934       14.0         2,586
ECO, second pass   1,577       14.1         2,215
ECO, clean-up      180         2.4          1,939 (rerun)
finish             132         2.8          93
views              249         1.8          180
=================  ==========  ===========  ==========

From the technology set-up to the last own check the run took 3 hours 45 minutes
(03:52 to 07:37). From the clock tree on it shared the machine with run r33 on the
other seven cores, and from 04:00 to 04:55 with the trials of section 4.
Every database up to the detailed route equals the trial's on ``50d81f7`` byte for byte.

2 Result
========

The stage reports give the lines below.

::

    spare cells                         552 in 46 clusters, 46 tie cells, 1.01 %
    register reach                      worst 53.6 um, 95% within 27.1 um, 355 of 5,907 past 25 um
    global-route overflow                 0
    setup WNS at global route         -29.6 ps
    overflow after its repair           106 (72 on M7, 18 on M6, 10 on M4, 6 on M2)
    setup WNS after its repair        +35.6 ps
    router markers                        0 in 4,466 s
    ECO: pass 1 leaves hold -2.0 ps at FF and 6 slew pins; pass 2 kept, no miss
    ECO clean-up: 0 markers, nothing rerouted

Sign-off with ``--record`` gave the verdict below in the clone (its figures went to the
clone's ``runs/signoff.csv`` and are not carried into the project's, since r32 is not a
release):

::

    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures read from sign-off's report:

::

    setup WNS       +68.8 ps SS, +206.7 ps TT, +272.6 ps FF (r31: +24.0, +216.0, +280.5)
    hold WNS        +14.9 ps SS, +8.7 ps TT, +5.0 ps FF (r31: +17.5, +9.9, +5.0)
    clock-pin slew  35.5 ps at TT; core_clk port skew 20.5 ps at SS
    data slew       worst 317.3 ps at SS (limit 320), 0 pins over
    IR drop         0.95 % VDD, 1.14 % VSS (estimate)
    power           55.25 mW, 37.80 mW of it in the macros (estimate)
    wire            933,139 um, 1,009,637 vias
    ctl_clk mean    -28.7 ps SS, -23.4 ps TT, -20.3 ps FF against core_clk (r31: -24.1, -20.2, -18.1)

The project's own checks gave the results in the next table.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    no unknown sample
SLVT share          pass    405 of 58,375 cells, 0.7% (limit 25%)
utilization         pass    52.0% at the floorplan, 70.8% of the core finished
clock cells         pass    751 cells to 5,814 clock pins, no delay cell in the clock net
wire RC             pass    C within 2.9%, R within 1.3% on every layer
margin loss         fail    5 of 1,000 endpoints over 60 ps, the most 106.2 ps, all
                            store0 write-data pins
==================  ======  ==========================================================

``make signoff`` therefore ended in a failure.

3 Outcome
=========

With the clusters clear of the macros the block routes better than r31: 0 markers
from the detailed route in 4,466 s (r31: 1 marker in 5,631 s), and 44.8 ps more setup
slack at sign-off. The global route still ends its second route with overflow, now
106, most of it on M7 at the clock port nets, so moving the pins between two straps
did not part those nets. The spare reach rule of the specification (section 8.5,
every register within 25 um of a cluster) is broken for 355 registers, mostly in the
integer map and free list at the store channel, where no cluster can now stand; the
figures are from ``scripts/spare_reach.tcl`` (``make spare-reach``) on the placed
block.

The margin loss moved from the map shadow copies of r31 to store0's write-data pins.
Read on the worst path (the trial's routed block, which equals r32's): the
global-route stage's hold repair put an isolating HB1xp67 and an HB4xp67 before
``u_store_sram0.sram/wd_in[103]``, 192 ps at SS, and left the pin +71.1 ps of hold
slack at FF against the 20 ps margin; at the clock tree the pin had +19.3 ps, and its
routed wire came out faster than its estimate. repair_timing gives every delay cell of
a block one master: 581 of the routed block's 1,617 delay cells were HB4xp67 (RVT,
50.6 ps at FF, 106.5 ps at SS) and the rest the isolating HB1xp67. Run r33 takes the
fix into the flow (commit ``7c58291``, design specification section 10.5).

4 Trials beside the run
=======================

Both trials started from r32's own databases at 8 threads, so that their stages
compare with r32's.

``ctl_clk`` in a column of its own (branch ``trial-ctl-column``): the ``ctl_clk`` pin
in the next gap between M7 straps east of the other four north pins (x = 171.3 um) and
its root trunk cell under that pin, from the floorplan on. Its clock tree read the
``ctl_clk`` tile input 9.0 ps ahead of its twin and its registers 13.6 ps before the
``core_clk`` mean (r32: 13.6 and 15.8 ps). Its first global route ended with 54
overflow, 52 of it on M7 (r32: 0), and the repair's second route with 0 (r32: 106),
at +20.8 ps after the repair (r32: +35.6 ps). The M7 overflow moved from one route to
the other rather than going away, so the change was not taken. The global route ran
on one core, sharing it with run r33.

Delay cells resized, first form (branch ``trial-hold-size``): each new delay cell took
the master with the least hold slack at or above the margin. On r32's placement its
clock tree resized 261 of 363 functional delay cells and all 32 scan ones, at +30.0 ps of
setup and +3.6 ps of hold at FF (r32: +30.1 and +3.6 ps), but it chose HB1xp67 in RVT,
which is slower at SS than HB2xp67 in LVT for the same hold. It was stopped in its
global route, and the form that keeps the most setup slack went into run r33.
