.. ==========================================================================
.. r33_delay_cell_masters_run.rst  Full run with delay cells sized per pin
.. ==========================================================================

==========================================================
r33 Delay cells sized per pin, full run
==========================================================

1 Run
=====

Run r33 is ``make signoff THREADS=8 RECORD=1`` of commit ``7c58291`` in a clean clone
beside the project's checkout, with an empty build folder, on 8 threads pinned to seven
cores (8 to 14), from 04:14 to 08:12 (3 hours 58 minutes). Against run r32 (commit
``9c7aa8d``) it changes one thing: after each hold repair, every new delay cell takes
the HB1 to HB4 master that leaves its pin the most setup slack while the pin keeps the
hold margin, and at a scan input, which has no setup check in the flow's session, the
least hold slack at or above the margin (design specification, section 10.5). The
stage times and peak memory of this run were lost with the machine that ran it, before
they were copied; the figures below were read from the stage reports and the sign-off
report while the run's build folder still existed.

2 Result
========

::

    clock tree: 261 functional and 32 scan delay cells resized
    global-route overflow                 0
    setup WNS at global route         +29.2 ps
    overflow after its repair           103 (69 on M7)
    setup WNS after its repair        +16.9 ps
    router markers                        0 in 4,834 s (last round 14)
    margin loss on the routed block       worst 34.6 ps before the ECO
    ECO: pass 2 kept, no miss; clean-up 0 markers

Sign-off with ``--record`` gave the verdict below in the clone (its figures went to the
clone's ``runs/signoff.csv`` only):

::

    SIGNOFF FAIL larkspur_ren: 27 passed; failed: slack

The one failing item is hold in both modes, on two endpoints:

::

    hold WNS        -6.9 ps FF, -4.3 ps SS, func and shift modes
    path            scan_in[15] -> input36018 (BUFx2) -> u_ingress g_ingress[0].slot_q[8]_reg/SI
    setup WNS       +38.4 ps SS
    power           55.24 mW (estimate)
    wire            935,139 um
    cell area       7,892.71 um2

The path holds no delay cell. Its input delay counts from the mean ``core_clk`` arrival
(``-min 0``), and its capturing register is clocked 21.7 ps after that mean, so the port
buffer's delay alone has to cover the register's late clock and its hold time. The
flow's hold repair treats such a pin as a scan hop and repairs it to the scan margin of
5 ps; the pins that the functional ports feed, repaired to the full margin of 20 ps,
came out at +5.0 ps at FF at sign-off on runs r31 and r32. The flow's session was not
read on this path before the build folder was lost.

The project's own checks all passed, the margin loss included: the most that any of the
1,000 worst endpoints lost from the clock tree to the finished block was 33.5 ps
(r32: 106.2 ps at store0's write pins, with HB4xp67 delay cells in front of them).

3 Outcome
=========

The delay-cell masters removed the margin-loss miss of runs r29 to r32: with each cell
sized for its own pin, store0's write-data pins no longer carry 50 ps cells where a few
ps were missing. The run is not a release, since sign-off failed on the scan-in port
path. Commit ``cb87610`` repairs the scan inputs that the ``scan_in`` ports feed at the
full hold margin, before the scan hops between registers, and run r34 builds it.
