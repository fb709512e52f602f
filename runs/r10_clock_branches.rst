.. ==========================================================================
.. r10_clock_branches.rst  Branch buffers in the free register tree
.. ==========================================================================

============================================
r10 Branch buffers in the free register tree
============================================

1 Fix
=====

The upper levels of the free register tree drove 8 to 17 leaf buffers up
to 110 um away (run r08). After the leaf buffers, every load of a tree
net further than 40 um from its driver is now grouped in squares of
40 um, and each group is fed by a BUFx12 placed half way between the
driver and the group, round after round until no load lies that far.
The stage added 43 such buffers.

2 Result
========

The run used the r07 placement and the clock-tree stage of this change,
on 6 threads outside the main build. The next table compares it with
r08 (placement parasitics, slow corner unless stated).

=================  ========  =========  =========  ===========  ======  =========
Tree               Skew      Slew max   Pins over  Delay cells  Cells   Setup WNS
                   (ps)      (ps)       60 ps                           (ps)
=================  ========  =========  =========  ===========  ======  =========
r08                   262.6      185.4         86        3,486  57,301      -10.0
branch buffers        264.1       98.7         26        3,058  56,862       -1.7
=================  ========  =========  =========  ===========  ======  =========

At the fast corner the worst clock-pin slew is 87.7 ps and 3 pins lie
over 60 ps. Hold is +4.4 ps at the fast corner, and the one setup miss
is a memory-write endpoint.

3 Still open
============

The skew is unchanged at 264 ps, and the worst slews are now at the
inputs of the leaf buffers that the stage adds for far registers, and at
a repeater on the ``ctl_clk`` root. The routing of runs r09 was started
on the r08 tree, before this change.
