.. ==========================================================================
.. r24_release_run.rst  Release run, one make signoff
.. ==========================================================================

=========================================
r24 Release run, one make signoff
=========================================

1 Run
=====

Run r24 is the release run of release 1.0: ``make signoff THREADS=8 RECORD=1`` of
commit ``38488bb`` in a clean clone with an empty build folder, on 8 threads pinned to
eight cores, with nothing taken from an earlier build. Run r26 and the trials of run
r25 shared the machine's other seven cores. Its stages are given in the next table.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
technology         4           0.1
synthesis          122         0.4
floorplan          12          0.6
global placement   191         1.3
placement          184         2.3
clock tree         190         1.9
global route       2,370       2.9
detailed route     5,475       14.0
ECO, repair        237         5.0
ECO, route         1,587       14.5
ECO, second pass   1,147       14.5
finish             78          2.8
views              166         1.8
sign-off           742         not read
own checks         297         not read
=================  ==========  ===========

From the technology set-up to the last own check the run took 3 hours 33 minutes
(05:05 to 08:39), inside the aim of 5 hours. Sign-off's and the own checks' times are
those between the files that they wrote, and their peak memory was not read.

2 Result
========

Every database from the clock tree to the finished block equals run r23's byte for
byte, and the GDS differs from r23's only in its time stamps. Run r23 had been built
from r22's synthesis-to-placement folder and its stages at several commits; this run
shows that one ``make signoff`` of that flow gives the same block. The flow's figures are
those of r23, as the next lines from the reports show.

::

    global-route overflow                65
    overflow after its repair             1
    setup WNS after its repair        -21.1 ps
    detailed route                     5339 s
    ECO pass 1: hold WNS fast 4.1 ps miss, 1 slew pin; pass 2: no miss, kept
    cells 57019, fill and decap cells 79307, GDS 126.8 MB

The sign-off with ``--record`` gave the verdict below and wrote its figures to
``runs/signoff.csv``, where they equal run r23's.

::

    SIGNOFF PASS larkspur_ren: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The clone lay in a folder from which the locked limits cannot be reached, so the lock
check had nothing to compare. ``signoff lock`` in the project's checkout gave LOCK
PASS, and ``signoff run signoff/larkspur_ren.toml`` on r24's build folder from that
checkout gave the verdict below. A release run should be made from a clone beside the
checkout, where the lock check runs.

::

    SIGNOFF PASS larkspur_ren: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

In this run the record check compared the figures with ``runs/signoff.csv`` and the
lock check compared the limits, and every other check gave the figures of the run
itself.

The project's own checks gave the results in the next table.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    480 cycles, 0 unknown samples
SLVT share          pass    399 of 57,019 cells, 0.7% (limit 25%)
utilization         pass    52.0% at the floorplan, 69.3% of the core finished
clock cells         pass    755 cells to 5,814 clock pins, no delay cell in the clock net
wire RC             fail    R +54.3% on M2, +15.1% on M3, +12.0% on M4; C within 3.7%
margin loss         fail    44 of 1,000 endpoints over 60 ps, the most 100.4 ps
==================  ======  ==========================================================

``make signoff`` therefore ends with a failure, as it must while an own check fails,
and ``signoff run --release`` was not run.

3 Open
======

The block is not signed off. The two own checks stay in ``signoff/pending`` with
r24's figures: the margin loss, whose cause and three attempts are in runs r22, r25
and r26, and the wire resistance of M2 to M4, tried in runs r19 and r25. The
correlation record, the integration notes and the specification's clocking and
margin sections were measured again on this run's databases.
