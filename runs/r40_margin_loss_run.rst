.. ==========================================================================
.. r40_margin_loss_run.rst  Weak drivers and lighter delay cells in the ECO
.. ==========================================================================

=====================================================================
r40 Weak drivers and lighter delay cells in the ECO (margin loss)
=====================================================================

1 Run
=====

Run r40 is ``make signoff THREADS=14 RECORD=1`` in a clean clone beside the project's
checkout at commit ``ce01107``, with an empty build folder, on 14 threads pinned to cores
0 to 13, from 20:27 on 2026-12-28. This machine ran the stages about 1.6 to 2 times
slower than r39's: synthesis 234 s, global placement 501 s, placement 453 s, clock tree
521 s, global route 3,915 s, detailed route 5,135 s.

Every stage up to the detailed route gave r38's and r39's figures again: 54 spare
clusters and a reach of 23.6 um, 11 global-route overflow after both routes, +9.7 ps
after the repair, and 0 markers after the detailed route.

2 Cause and fix
===============

Run r39's finished block failed the margin-loss check: 5 of the 1,000 worst endpoints
lost more than 60 ps of setup slack at SS from the clock tree to the finished block.
Its routed and finished databases were timed again, with these results.

- Store0 write data pins. After the detailed route, ``wd_in[192]``, ``[136]``,
  ``[159]``, ``[210]`` and ``[127]`` held 18.9, 11.7, 13.2, 17.6 and 17.4 ps at FF,
  1.1 to 8.3 ps short of the 20 ps hold margin, with 168 to 245 ps of setup at SS.
  The ECO's hold repair puts an isolating HB1xp67 at every failing pin that shares its
  driver or lies beyond the hold reach from it, whatever the pin lacks. The legalizer
  put the cell outside the macro halo, with 7.2 fF of wire to the pin and 16 fF from
  its driver: ``wd_in[192]`` went to 82.0 ps of hold at FF and 112.3 ps of setup at
  SS, against 199.2 ps after the clock tree. On r39's routed block, a BUFx2_L in the
  same place gave 39.0 ps of hold and 196.8 ps of setup.
- ``u_map_vec.g_entry[5].entry_q[2]_reg/D``. Its path runs through ``_77978_``
  (AO21x1_R at (120.4, 30.1) um), which drives ``_77986_/A2`` 30 um away. The estimate
  after the clock tree gave the net 8.7 fF; the route gave it 16.1 fF, at 252.8 ps of
  slew at SS. The register had 213.0 ps after the clock tree and 144.5 ps after the
  route. On the routed wire, an AO21x2_R gave it 204.2 ps.

Commit ``ce01107`` adds two ECO steps. After the detour repeaters, every non-register
gate whose routed output slew passes 200 ps at SS with setup slack under 200 ps takes
the next drive of its cell in the same flavour. After the hold repair and its
legalization, each delay cell that the repair added takes the master, among the hold
cells and BUFx2 in L and R, that leaves its end pin the most setup slack while the pin
keeps the 20 ps hold margin; the cells are then legalized again.

3 ECO
=====

The first ECO pass strengthened 10 gates (3 more had no larger drive), among them
``_77978_`` AO21x1_R to AO21x2_R at 252.8 ps of slew and 144.5 ps of slack. Its hold
repair added 500 delay cells, and the new step gave 474 of them another master, most of
them BUFx2_L. ``hold_pin38312`` beside ``u_store_sram0.sram/wd_in[136]`` became a
BUFx2_L with 107.8 ps of setup and 43.9 ps of hold at its pin (estimated wires).

::

    figure                          r39 pass 1  r39 pass 2   r40 pass 1  r40 pass 2
    setup WNS at SS                  +27.7 ps    +28.0 ps     +34.9 ps    +26.8 ps
    hold WNS at FF                    +2.0 ps     +5.0 ps      +1.4 ps     -3.1 ps
    max slew pins                        16           0           18           0
    router markers                        0           0            0           0
    stage time                       1,619 s     1,147 s      3,144 s     2,044 s

The second pass ended with 0 slew pins, but with 2 core_clk endpoints 3.1 ps and
1.6 ps short of hold at FF (4.7 ps in all). Its rule keeps a pass only if no miss
grows, so the first pass's block was restored, with its 18 slew pins, the worst
``detour38272/A`` at 540.0 ps at SS, on the input of a detour repeater that the pass
added. The clean-up stage found 0 markers. The finished block has 58,109 cells,
702 spare and tie cells and 85,333 fill and decap cells.

The stage's timing report names no hold path, so the two endpoints are not known. A
session that timed the second pass's kept database for them was started and stopped
unfinished (it timed without the flow's clock and mode set-up), and its output is not
used here.

4 Sign-off
==========

Sign-off ran from 01:08 to 01:25 on 2026-12-29 and gave the verdict below.

::

    FAIL  electrical   7 of 13 items passed
            slew/func/SS: 18 pins over; worst detour38272/A 0.54 ns (at most 0.32),
                detour38268/A 0.4123 ns (at most 0.32)
            slew/func/TT and FF, and the same three in mode shift: 1 pin over,
                detour38272/A
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL larkspur_ren (not signed off): 27 passed; failed: electrical;
            not applicable: frozen, antenna, rebuilt, levels, faults, record
            (16 figures were written to runs/signoff.csv, not compared)

Every other check passed. The figures that sign-off wrote are given below beside r39's.
The SRAM timing and power are typical-only, so the slacks and the power are estimates.

::

                          r39                     r40
    setup WNS at SS       +28.0 ps                +34.9 ps
    hold WNS at FF        +5.0 ps                 +1.4 ps
    power at TT           55.37 mW                55.37 mW
    wire                  943,908 um              944,715 um
    cell area             7,930.6 um2             7,922.7 um2


5 Own checks
============

``make signoff`` went on to the own checks, which all passed, and ended at 01:32, 5 hours
5 minutes after the start, with a failure from the sign-off verdict.

::

    scan-shift PASS, xcheck PASS, check-vt PASS, check-utilization PASS,
    check-clock-cells PASS
    check_rc: C within 3.4 %, R within 1.3 % on M2 to M7, PASS
    check_margin: pass 1000 worst endpoints, largest loss 57.9 ps at
        u_store_sram0.sram/wd_in[192] (limit 60 ps)
    signoff-verdict: sign-off did not pass

The margin-loss check, which failed on r39 at 87.0 ps, passes. Its largest loss is
still at ``wd_in[192]``, 2.1 ps inside the limit.

6 Outcome
=========

The margin-loss check passes on r40, and the block is not signed off: sign-off's
electrical check fails on the first ECO pass's 18 slew pins, since the second pass,
which repaired them, missed hold by 3.1 ps and was not kept. ``make signoff`` of
``ce01107`` fails. No further run was made in this round.

The delay-cell step lets every delay cell that the hold repair adds take the lightest
master that keeps the 20 ps hold margin on estimated wires, at pins with 300 ps to
1 ns of setup slack as much as at the store pins, where it was needed. On the routed
block the hold after the ECO ends only a few ps above 0 in every pass of r39 and r40,
so the 20 ps margin on estimates is mostly spent by the route. The step is the likely
cause of the second pass's hold miss; this was reasoned from the figures and not
confirmed on the two failing endpoints, which are not named (section 3). A step limited to pins whose setup
slack the delay cell brings near the margin-loss limit, or a larger hold margin for a
lightened cell, was not run.
