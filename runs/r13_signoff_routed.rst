.. ==========================================================================
.. r13_signoff_routed.rst  Sign-off of the r12 routed block
.. ==========================================================================

====================================
r13 Sign-off of the r12 routed block
====================================

1 Run
=====

The routed database of r12 was finished without the ECO stage, in a
folder outside the main build, so that every check has a figure while the
ECO stage runs. Finishing took 117 s on 4 threads and placed 86,216 fill
and decap cells around 58,352 cells and the eight macros (GDS 136.9 MB).
Sign-off ran every check with 6 cores in about 20 minutes, and then the
project's own checks ran on the same database. The commit was ``b71a2d0``
with the sign-off configuration of ``6f87367``.

.. image:: ../doc/images/final.png

2 Sign-off
==========

The next table gives each check's result. A check that passes here still
fails the run while its pending row has no failure under it, and those
rows are now removed.

=============  ======  =========================================================
Check          Result  Figure or cause
=============  ======  =========================================================
lock           pass
size           pass    42,959 logic cells
design         pass
bench          pass    16 of 16 items
coverage       pass
mutants        pass    survivor 96, as before
equiv          pass    compared with ``scan_en`` = 0
rtl            pass
structure      pass    4 constant outputs and 36 unread inputs, all listed
crossings      pass
placement      pass
macros         pass
grid           pass
antenna        pass    the kit has no antenna rules
drc            pass    58 of 288 windows, 53,202 markers in 16 stock rules
lvs            pass    metal and vias traced to cell pins, no device deck
corners        pass
parasitics     pass
exceptions     pass
constrained    pass
sdc            pass
routing        fail    2 M3 spacing markers against VSS at x = 207.7 um
gatesim        fail    synthesis netlist passes; the final netlist fails the
                       ``scan_out`` rule, since the ECO stage did not run
power          fail    no activity: the workload fails the same rule
ir             fail    no activity: the workload fails the same rule
slack          fail    setup -162.3 ps at SS (1,195 endpoints), output
                       setup -31.8 ps, hold -35.7 ps at FF (128 endpoints)
clocks         fail    port skew 104.1 ps at SS against 62.5 ps (62 of
                       857), clock slew 112.1 ps at TT (23 pins)
electrical     fail    447 slew pins at SS, worst 693 ps on SE pins of the
                       map-shadow registers, 2 hold cells over 23.04 fF
record         fail    no row in runs/signoff.csv
=============  ======  =========================================================

The hold misses start at the decode port (``dec_bundle[185]`` to
``g_ingress[5].slot_q[25]_reg``, -35.7 ps at FF), which the flow's
repair reads as -18.3 ps. The worst output is ``dsp_bundle[256]`` from
``u_checkpoint.redirect_accepted_reg``.

3 Own checks
============

The project's own checks gave the results in the next table.

==================  ======  ================================================
Check               Result  Figure
==================  ======  ================================================
scan shift          pass    16 chains, every flop compared, 0 mismatches
four-state          pass    480 cycles, no unknown output
SLVT share          pass    756 of 58,352 cells, 1.3%
utilization         pass    52.7% at the start, outline and macros kept
clock cells         pass    1,709 clock cells, no delay cell in the network
RC correlation      pass    -6.4% (M5) to +1.5% (M6), limit 10%
margin loss         fail    43 of 1,000 endpoints over 60 ps, worst 354.6 ps
==================  ======  ================================================

The scan shift was run apart from make signoff, since its script keeps
its work folder under build/. The margin check compares the routed
slack with the r10 tree's, and the worst losses are the write data of the
free-list macros (``u_free_sram_int.sram/wdata_in[53]``, 354.6 ps).

4 Still open
============

Every failure above is on the pending list with its figure. The ECO stage (scan-output gates, electrical, setup and hold
repair, a new detailed route) was running on the same database when
these figures were taken.
