.. ==========================================================================
.. r14_eco_signoff.rst  ECO stage and make signoff on the r12 block
.. ==========================================================================

=================================================
r14 ECO stage and make signoff on the r12 block
=================================================

1 Run
=====

The ECO stage ran on the r12 routed database in the main build at commit
``1d691eb`` (5,632 s, 16.5 GB, 8 threads). It gated the 16 scan outputs,
repaired slew with ``scan_en`` freed (81 buffers on 103 nets), setup on
extracted parasitics (-162.3 to +0.2 ps in the flow, 157 cells resized)
and hold (340 delay cells, +20 ps functional and +5 ps on the scan hops),
and added 487 cells in all. Every signal wire was then destroyed and the
block routed again from a new incremental global route, in 33 rounds to
1 marker. Finishing, the hand-off views and ``make signoff-run RECORD=1``
followed, which wrote the first row of runs/signoff.csv. The own checks
were run by hand on a copy of the final database, after make had begun
to rebuild the ECO stage for an edit of its script.

2 Result
========

The new route undid the repair. The flow read setup -415.4 ps and hold
-92.4 ps at FF on the extraction, against -162.3 and -30.4 ps before the
stage, and the worst slews reached 1,153 ps:

    setup WNS before                   -162.3 ps
    core_clk  11221  -415.4  -45650.3  934  -77.0  -92.4  -508.7  16

The stage repaired against the r12 wires, with no estimate for the wires
of the cells it added (EST-0027), and then routed every net anew from a
global route that ended with congestion. The scan-output gates were
created before the incremental global route started, so 14 of their 16
port nets got no route.

The sign-off checks gave the results in the next table.

=============  ======  =====================================================
Check          Result  Figure or cause
=============  ======  =====================================================
gatesim        pass    all 24 runs, synthesis and final netlists
power          pass    56.5 mW (an estimate: SRAM power from Liberty only)
ir             fail    2.64% on VDD at ``u_history_sram0`` against 2.5%
lvs            fail    14 open ``scan_out`` nets
parasitics     fail    the same 14 nets have no parasitics
routing        fail    the same 14 nets, and 1 M3 marker at a store macro
slack          fail    setup -415.4 ps at SS (1,023), hold -92.4 ps at FF
clocks         fail    port skew 105.2 ps at SS, clock slew 323.3 ps at TT
electrical     fail    496 slew pins at SS, worst 1,153 ps
record         fail    no row when the run started; the run wrote it
=============  ======  =====================================================

Every other check passed or did not apply (drc again on 58 of the 288
windows). Of the own checks, four-state, SLVT (1.5%), utilization, clock
cells and RC correlation passed. The margin check refused the database
for its 14 unrouted nets. The scan shift's tracer stopped at the new AND
gates ("chain 15 has 0 scan loads after 363 flops"). It now passes through
an AND2 whose other input is ``scan_en``, and on the same database all 16
chains then shifted with 0 mismatches.

3 Fix and open
==============

The ECO stage now creates the scan-output gates after the incremental
global route has started. It has not run since. The routed block of r13
remains the best database. An ECO that keeps the r12 wires of unchanged
nets, or repairs before detailed routing with margin, is the next step.
