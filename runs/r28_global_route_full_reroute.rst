.. ==========================================================================
.. r28_global_route_full_reroute.rst  Repair, then a full second global route
.. ==========================================================================

=====================================================
r28 Global route: repair, then route the block again
=====================================================

1 Run
=====

Run r27 left the global-route stage with no critical nets and the extracted
resistance of M2 to M4 at -40.1 ps and 3 overflow after its repair, against +46.9 ps
and no overflow after its first route. Its worst path held a placement buffer,
``place31575``, driving 94.7 fF into one load. Reading r24's clock-tree database and
r27's global-route database shows that the buffer and its load stand 116 um apart in
both, and that the buffer moved 1.9 um in the repair's legalization. Its net was
therefore routed again by the repair's incremental route, which routes the nets of
moved and new cells through the tracks that the first route has already filled; the
net came back with 242 guide boxes. Three cells removed in r27's repair are hold
isolation cells that the project's hold repair takes out again when they break the
setup margin, not buffers of the setup repair.

Two trials of the global-route stage ran side by side on r24's clock-tree database,
each in an OpenROAD session of its own with the technology set-up of commit
``21b3965`` (no critical nets, extracted M2 to M4 resistance):

* Trial A (8 threads, cores 0 to 7): electrical, setup and hold repair on the first
  route's parasitics, legalization, and then a second global route of the whole
  block, in full and not incremental (commit ``d269916``; the trial itself also gave
  the setup repair ``-skip_buffer_removal``, which made no difference since it found
  no setup violation, and which the commit leaves out).
* Trial B (7 threads, cores 8 to 14): the stage of r27, and after its last
  incremental route one more setup repair (with ``-skip_buffer_removal``) and one
  more incremental route.

No detailed route was run in this record.

2 Result
========

All figures are at SS on the global-route estimate.

==========================================  ==========  ==========  ==========  ==========
Figure                                      r24         r27         Trial A     Trial B
==========================================  ==========  ==========  ==========  ==========
overflow, first route                       65          0           0           0
setup WNS, first route                      -30.6 ps    +46.9 ps    +46.9 ps    +46.9 ps
cells added by the repair                   n/a         n/a         9 + 261     9 + 168 + 5
overflow at the end of the stage            1           3           0           3
setup WNS at the end of the stage           -21.1 ps    -40.1 ps    +35.8 ps    +9.1 ps
hold WNS at the end of the stage            -21.2 ps    -7.3 ps     -3.9 ps     -7.3 ps
wire at the end of the stage                n/a         n/a         1,026,506   n/a
stage time                                  2,370 s     1,621 s     1,490 s     1,594 s
==========================================  ==========  ==========  ==========  ==========

In trial A the electrical repair added 9 buffers on 6 nets, the setup repair found no
violation, and the hold repair added 261 cells (245 and 16). The setup WNS after the
repair and legalization, on the first route's parasitics, was still +46.9 ps. The
second route took 3 minutes 42 seconds, ended with no overflow, and gave +35.8 ps;
its 1,026,506 um of wire is 1.7% above the first route's 1,009,150 um, for 583 more
nets. Peak memory was 2.8 GB.

In trial B the last setup repair took the worst path from -40.1 to +11.8 ps by
three Vt swaps and five buffers, but its incremental route left 3 overflow and
+9.1 ps.

3 Outcome
=========

Trial A meets the rule for starting the detailed route (no overflow, setup met at the
global route), and is taken into the flow as commit ``d269916``. Trial B is not
taken. The endpoints' loss against the clock tree was not counted in either trial.
The full ``make signoff`` of commit ``d269916`` is recorded as run r29.
