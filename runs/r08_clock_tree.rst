.. ==========================================================================
.. r08_clock_tree.rst  Clock tree on the fenced placement
.. ==========================================================================

======================================
r08 Clock tree on the fenced placement
======================================

1 Run
=====

The clock-tree stage ran on the r07 placement in 300 s on 8 threads.
Both trees start at the middle of the north edge, the eight macro clock
pins hang on the free register tree, and 78 clones split the large
clock gates. The free registers were padded to within 14 ps of the gated
ones, and ``ctl_clk`` to within 6 ps of ``core_clk``.

2 Hold cells
============

The first build of this stage repaired every scan input to the 20 ps
hold margin of functional paths, and took 6,063 delay cells, of which
4,360 drove a scan input. Now functional paths are repaired at 20 ps with
the scan inputs left out, then the scan hops at 5 ps, and setup repair
runs with ``scan_en`` held low, since a shift never runs at the core
period.

The next table compares the two builds. Both used the same tree.

=================  ===========  ===========  ==========  ==========  ======
Hold repair        Delay cells  Cells after  Setup WNS   Hold WNS    Setup
                                             slow (ps)   fast (ps)   fails
=================  ===========  ===========  ==========  ==========  ======
one margin, 20 ps        6,063       59,878        -8.4       +11.9       3
scan hops at 5 ps        3,486       57,301       -10.0        +4.4       3
=================  ===========  ===========  ==========  ==========  ======

The three setup misses are memory-write endpoints, left to repair on
global-route parasitics.

3 Tree
======

The trees at the two corners are given in the next table (placement
parasitics, from ``reports/4_cts_clock.txt``).

========  ======  =====  ========  =========  ========  =========  ==============
Clock     Corner  Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Pins over 60 ps
========  ======  =====  ========  =========  ========  =========  ==============
core_clk  slow    5,761     256.0      321.1     429.4      262.6              86
core_clk  fast    5,761     147.2      188.6     267.2      179.1              54
ctl_clk   slow       48     306.0      326.7     347.3       41.3               3
ctl_clk   fast       48     182.8      195.1     207.4       39.0               1
========  ======  =====  ========  =========  ========  =========  ==============

The skew and the slew are the open faults of this tree. The builder makes
only two or three levels for the 531 free registers, and its upper
buffers drive 8 to 17 leaf buffers up to 110 um away, with 180 ps of
slew at their inputs. Three changes were tried on this placement and
none was kept:

* repeaters every 40 um, leaf clusters of 30 um and balanced levels in
  the builder: skew 265 ps, slew 268 ps;
* leaf buffers for far tree buffers and gates as well as registers: skew
  373 ps, slew 200 ps at the new buffers' inputs;
* the resizer's repeaters on long clock wires: it buffers the root net
  too, which the stage needs whole to tell the free tree from the gated
  ones, and stops on it when the root is held.

4 Still open
============

The clock-pin slew (sign-off allows 60 ps at the typical corner) and the
skew at the port registers are not met.
