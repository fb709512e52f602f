.. ==========================================================================
.. r39_halfway_repeaters_run.rst  Halfway repeaters for detoured nets
.. ==========================================================================

====================================================
r39 Halfway repeaters for detoured nets in the ECO
====================================================

1 Run
=====

Run r39 is ``make signoff THREADS=14 RECORD=1`` in a clean clone beside the project's
checkout, with an empty build folder, on 14 threads pinned to cores 0 to 13, from 15:01
on 2026-12-28. The clone started at commit ``4dbc347``, the flow of run r38. Synthesis,
placement, the clock tree and both routes ran from it. The ECO stage's rule for detoured
nets changed while the route ran, and the clone was brought to each change before the
ECO stage read it. The stages before the ECO have the same input files in ``4dbc347`` and
in ``e3752cd``, so the run's block is the one that ``e3752cd`` builds at 14 threads.
The sign-off's function checks ran the testbench of ``e3752cd``.

Every stage up to the detailed route gave r38's figures again: 54 spare clusters and a
reach of 23.6 um, 215 of 752 tree cells moved with 10 left, 11 global-route overflow
after both routes, +9.7 ps after the repair, 0 markers after the detailed route and
+35.3 ps at its extraction. The stages ran faster than r38's on this machine: global
route 2,495 s, detailed route 2,562 s.

2 Cause and fix
===============

Run r38's one slew pin, ``place33985/A`` at 474.4 ps, was on a net from a buffer at
(80.9, 28.2) um, west of the store row, to one load at (198.7, 29.3) um, east of it. The
ECO's detour rule buffered it at its driver in both passes, which leaves the wire as long
as it was.

The first change (``c13ac92``) gave a net whose every load lies past 40 um from its
driver a buffer halfway, at the nearest row point outside the macro keep-outs and the
exclusive fences. In r39's first ECO pass the same net (``net33984``) got its buffer at
(127.98, 29.02) um in the store channel. The pass left 21 slew pins, the worst on nets
with one load beside the driver and one or more across the store row (``net30731``,
760.7 ps), which the rule still buffered at the driver. The second pass then stopped:
``clock_branch_40_net`` was split again, and its copy took the name that the first
pass's copy held.

The second change (``e3752cd``) sends the loads past 40 um to the halfway repeater, at
the middle of the way to their own centre, and leaves the near loads on the driver. The
second split of a clock leaf takes a free name. The ECO stage was run again on the same
routed block.

::

    figure                            r38 pass 1  r38 pass 2   r39 pass 1  r39 pass 2
    detoured nets halfway                 0           0           19           4
    setup WNS at SS                   +33.0 ps    +32.6 ps     +27.7 ps    +28.0 ps
    hold WNS at FF                     +2.1 ps     +4.6 ps      +2.0 ps     +5.0 ps
    max slew pins                         21           1           16           0
    router markers                         0           0            0           0
    stage time                        2,892 s     2,132 s      1,619 s     1,147 s

The clean-up stage found 0 markers. The finished block has 58,347 cells, 702 spare and
tie cells and 85,364 fill and decap cells.

3 Sign-off
==========

Sign-off ran from 18:30 to 18:39 and gave the verdict below.

::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst _87330_/A1 0.3199 ns (at most 0.32)
    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
            (16 figures were written to runs/signoff.csv, not compared)

The figures from sign-off's report are given below, beside r38's. The SRAM timing and
power are typical-only, so the slacks and the power are estimates.

::

                                    r38                        r39
    setup WNS        +32.6 / +229.1 / +305.4 ps   +28.0 / +229.1 / +305.1 ps (SS/TT/FF)
    hold WNS         +17.6 / +9.7 / +4.6 ps       +17.8 / +9.8 / +5.0 ps
    worst data slew  474.4 ps (place33985/A)      319.9 ps (_87330_/A1) at SS
    clock-pin slew   34.4 ps at TT                34.4 ps at TT
    port skew        31.9 ps                      30.5 ps
    clock skew       56.5 ps                      56.9 ps
    ctl_clk mean     not read                     +0.7 / +0.2 / +0.1 ps after core_clk
    IR drop          1.14 %                       1.14 %
    power            55.36 mW                     55.37 mW
    wire             942,988 um                   943,908 um

The worst data slew passes by 0.1 ps. The run's figures were copied from the clone's
``runs/signoff.csv`` to the project's. Sign-off was then run again on r39's block from the
project's checkout at commit ``b5a8d65``, without ``--record``, from 18:55 to 19:12, and
compared the record.

::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS larkspur_ren: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

4 Own checks
============

``make signoff`` went on to the own checks, which ended at 18:44, 3 hours 43 minutes after the start, and failed on one.

::

    scan-shift PASS, xcheck PASS, check-vt PASS, check-utilization PASS,
    check-clock-cells PASS
    check_rc: C within 3.3 %, R within 1.3 % on M2 to M7, PASS
    check_margin: FAIL 1000 worst endpoints, largest loss 87.0 ps at
        u_store_sram0.sram/wd_in[192] (limit 60 ps), 5 over
        u_store_sram0.sram/wd_in[136] loses 70.8 ps (98.8 to 28.0 ps)
        u_store_sram0.sram/wd_in[210] loses 63.5 ps
        u_store_sram0.sram/wd_in[159] loses 63.7 ps
        u_map_vec.g_entry[5].entry_q[2]_reg/D loses 70.2 ps

The four store write pins are new against r38, whose one endpoint over the limit was the
last in the list (69.0 ps). Their routed paths end in ECO hold buffers at the pins
(``hold_pin38312``, HB1xp67, at (81.11, 28.35) um beside ``wd_in[136]``, 130.1 ps at SS),
fed by a buffer about 38 um west through 20.4 fF. The ECO's halfway repeaters nearest
``u_store_sram0`` stand at y = 41.6 um and in the band north of the row, away from these
pins. The cause of the larger loss was not found, and no further run was made.

5 Outcome
=========

The sign-off's electrical check passes, and the block is signed off by sign-off with its
record written. ``make signoff`` still fails, on the project's margin-loss check
(5 endpoints over 60 ps, 87.0 ps at most). The worst data slew is 0.1 ps inside the limit.
The build folder is kept under ``/var/cache`` for the margin-loss analysis.
