.. ==========================================================================
.. r29_release_run.rst  Release run of the full global re-route
.. ==========================================================================

==============================================
r29 Release run, full global re-route
==============================================

1 Run
=====

Run r29 is the release run of release 1.0: ``make signoff THREADS=8 RECORD=1`` of
commit ``d269916`` in a clean clone beside the project's checkout, with an empty build
folder, on 8 threads pinned to eight cores. Against run r24 (commit ``38488bb``) only
the global-route stage changed. The router takes no critical nets (run r27), the layer
table holds the extracted resistance of M2, M3 and M4, and the stage repairs on its
first route's parasitics and then routes the whole block again in full (run r28).
Placement and the clock tree estimate unrouted wires with the signal figures, so the
stages before the global route worked as in r24. The stages are given in the next
table.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
technology         3           0.1
synthesis          116         0.4
floorplan          13          0.6
global placement   195         1.3
placement          188         2.2
clock tree         194         1.9
global route       1,680       2.8
detailed route     6,605       13.6
ECO, repair        234         4.9
ECO, route         1,615       13.8
ECO, second pass   1,261       13.8
finish             101         2.7
views              203         1.7
sign-off           811         not read
own checks         305         not read
=================  ==========  ===========

From the technology set-up to the last own check the run took 3 hours 46 minutes
(11:05 to 14:51), inside the aim of 5 hours. Sign-off's and the own checks' times are
those between the files that they wrote.

2 Result
========

The stage reports give the lines below.

::

    global-route overflow                 0
    overflow after its repair             0
    setup WNS at global route          46.9 ps
    setup WNS after its repair         35.8 ps
    router markers                        0
    ECO pass 1: setup +42.5 ps, hold +3.4 ps at FF, 1 slew pin; pass 2: no miss, kept
    cells 56875, fill and decap cells 79393, GDS 122.3 MB

The global-route stage gave the figures of trial A of run r28 exactly. The detailed
route reached 0 markers after 30 rounds in 6,462 s, 1,123 s longer than r24's. Sign-off
with ``--record`` gave the verdict below, with the lock check comparing the locked
limits, and wrote its figures to ``runs/signoff.csv``.

::

    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off run again on r29's build from the project's checkout, where the record
check compares the figures with ``runs/signoff.csv``, gave SIGNOFF PASS with 29
passed (record 18 of 18 items).

The next table compares the main figures with run r24. Slack is sign-off's, and the
SRAM paths make the slack and power figures estimates.

==========================================  ================  ================
Figure                                      r24               r29
==========================================  ================  ================
setup WNS, SS / TT / FF                     +9.3 / +236.6 /   +42.5 / +223.5 /
                                            +304.5 ps         +299.8 ps
hold WNS, SS / TT / FF                      +12.7 / +8.7 /    +15.9 / +9.5 /
                                            +5.0 ps           +4.9 ps
worst data slew at SS                       316.1 ps          313.0 ps
clock-pin slew at TT                        37.0 ps           31.6 ps
ctl_clk mean against core_clk, SS           -25.4 ps          -14.5 ps
IR drop, VDD / VSS                          0.96% / 1.14%     0.96% / 1.14%
power at TT, workload                       55.1 mW           55.0 mW
routed wire                                 914,583 um        899,073 um
cells, finished                             57,019            56,875
==========================================  ================  ================

The project's own checks gave the results in the next table.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    480 cycles, 0 unknown samples
SLVT share          pass    390 of 56,875 cells, 0.7% (limit 25%)
utilization         pass    52.0% at the floorplan, 69.2% of the core finished
clock cells         pass    754 cells to 5,814 clock pins, no delay cell in the clock net
wire RC             pass    C within 2.7%, R within 1.3% on every layer (r24: R +54.3%
                            on M2)
margin loss         fail    8 of 1,000 endpoints over 60 ps, the most 71.4 ps (r24: 44
                            and 100.4 ps)
==================  ======  ==========================================================

``make signoff`` therefore ends with a failure, as it must while an own check fails,
and ``signoff run --release`` was not run.

3 Outcome
=========

The wire resistance target is met, and the margin loss fell from 44 endpoints over
60 ps to 8. All 8 end at two bits of the integer map's shadow copies
(``copy_q[236]`` and ``copy_q[254]``, four copies each), 66.4 to 71.4 ps, on paths
from the integer free list's head (``head_column[3]`` and ``head_column[5]``), the
path family of r24's losses. They lose about 46 ps from the clock tree to the global
route and 27 ps in the detailed route, and keep +120.3 to +126.9 ps of slack after the
ECO stage (Larkspur-REN correlation record, section 5). The block is not signed off. The margin loss stays in ``signoff/pending`` with r29's
figures, after the attempts of runs r22, r25 to r28 and this run.

After the run, the analysis targets ``integration-figures`` and ``clock-levels`` were
started once with ``THREADS=4``. Since the thread count is part of every stage's
stamp, make rebuilt the technology set-up and began synthesis before it was stopped.
The technology files came out identical to the run's, and no database of the run was
written. The analyses were then run by calling their scripts directly, as the
Makefile does.
