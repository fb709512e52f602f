.. ==========================================================================
.. r02_first_placement.rst  First floorplan and placement
.. ==========================================================================

=============================
r02 First floorplan and place
=============================

1 Run
=====

The r01 netlist went through ``make floorplan place``: a 4:1 outline sized
for 52% utilization, the macro placement of the specification, pins by
interface, the power grid, timing-driven global placement, scan stitching
into 16 chains by location, repair and detailed placement. Timing is at
the slow corner with ideal clocks, 5% derates and 35 ps of uncertainty.

2 Result
========

The outline was 326.16 x 84.24 um (core 321.84 x 79.92 um) at 52.9%
utilization, and 59,279 cells were placed (without 3,708 taps). Placed
setup slack by path group is given in the next table.

=============  =========  ========  ==========  =======
Group          Endpoints  WNS (ps)  TNS (ps)    Failing
=============  =========  ========  ==========  =======
core_clk          11,135     -11.5       -30.0        3
ctl_clk               91     709.7         0.0        0
inputs               677    -393.1   -47,837.2      166
outputs              403     -47.2      -842.5       23
memory_read        1,529      83.0         0.0        0
memory_write       1,335       6.2         0.0        0
=============  =========  ========  ==========  =======

The worst paths, from ``reports/3_place_timing.txt``::

    Startpoint: rdr_ckpt[1] (input port clocked by core_clk)
    Endpoint: u_checkpoint.branches[5]_reg
                                -393.1   slack (VIOLATED)
    Startpoint: core_reset_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: dsp_bundle[69] (output port clocked by core_clk)
                                 -47.2   slack (VIOLATED)
    Startpoint: u_checkpoint.redirect_accepted_reg
    Endpoint: u_free_vec.sram_row[5]_reg
                                 -11.5   slack (VIOLATED)

3 Diagnosis and fix
===================

The redirect, resolve and retire inputs fed about 900 ps of checkpoint
logic (liveness, range clear of the live bits, the branch count, the next
number and the shadow hits) directly from the east ports, against 625 ps
left after the port budget. The east inputs were therefore registered at
the port, and only the liveness test of the redirect stays ahead of its
register, so that the dispatch mask of the redirect cycle still comes from
a flip-flop. The checkpoint state now runs one cycle behind the port.

The output paths ran from the reset register through the buffer tree of
its 6,000 loads into the ``dsp_valid`` mask. The egress register no longer
loads at the edge that samples ``core_rst``, and a separate ``active``
register drives ``dec_ready``, so no output depends on the reset net.

The core-clock miss came from the fanout of the accepted redirect into the
free-list restore. The restore flags became direct registers, with an
unreset copy for the free lists. The results are in r03.
