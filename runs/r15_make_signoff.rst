.. ==========================================================================
.. r15_make_signoff.rst  First make signoff to its end
.. ==========================================================================

=================================
r15 First make signoff to its end
=================================

1 Run
=====

The ECO stage ran again on the r12 routed database with the scan-output
gates created after the incremental global route starts (commit
``1b23433``, 5,509 s, 24.7 GB, 8 threads). Finishing, the hand-off views
and ``make signoff-run RECORD=1`` followed in the main build, with the
scan shift of commit ``087c433``. It is the first run in which every
step of ``make signoff`` ran on one database, and runs/signoff.csv now
holds its figures.

2 Result
========

All 16 ``scan_out`` nets are routed, and lvs and parasitics pass. The
timing is that of r14, since the stage's repair and new route are
unchanged. The next table gives the checks that fail.

=============  ==========================================================
Check          Figure
=============  ==========================================================
slack          setup -419.0 ps at SS (900 endpoints), output setup
               -20.4 ps, hold -91.8 ps at FF (16 endpoints)
clocks         port skew 107.0 ps at SS (63 of 851), clock slew 319.1 ps
               at TT (28 pins)
electrical     489 slew pins at SS, worst 1,164 ps; 2 hold cells over
               23.04 fF
ir             2.64% on VDD at ``u_history_sram0`` (an estimate)
routing        1 M2 spacing marker at ``u_store_sram0``
margin loss    53 of 1,000 endpoints over 60 ps, worst 361.8 ps
=============  ==========================================================

The other 23 sign-off checks pass (lvs and parasitics once their pending
rows are removed), among them gatesim on both netlists and power
(56.5 mW, an estimate). The own checks scan shift (16 chains, 0
mismatches), four-state, SLVT (1.5%), utilization, clock cells and RC
correlation (-5.8% to +1.7%) pass.

3 Still open
============

The ECO stage's repair is lost in its new route, so the routed block of
r13 keeps the better timing. The figures above are the block's recorded
state.
