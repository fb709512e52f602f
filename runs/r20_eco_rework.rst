.. ==========================================================================
.. r20_eco_rework.rst  Reworked ECO stage on r18's routed block
.. ==========================================================================

=============================================
r20 Reworked ECO stage on r18's routed block
=============================================

1 Run
=====

Run r18 left hold -13.6 ps at FF on one scan hop and 22 slew pins up to
337.2 ps, both made by its ECO stage. Run r20 is ``make signoff`` on 8
threads in r18's clean clone, moved to commit ``d03e4b8``. Every flow file
but ``flow/lib/eco.tcl`` equals r18's, so the content stamps of synthesis
to the detailed route were unchanged and make reran only the ECO stage,
finishing, the views, sign-off and the own checks. The stages before the
ECO are r18's, built from an empty folder. The ECO stage took 4,130 s and
17.1 GB (repair 226 s, detailed route 3,604 s), finishing 86 s and the
three views 165 s.

The ECO of this commit differs from r18's in five points, each from a
finding on r18 or on the trials of run r19 (section 3 of its record):

* the old net of a split clock leaf is renamed, so that it keeps its
  estimate and not the extraction of its former loads;
* only leaves are split, never a net that feeds a clock gate;
* the copies are legalized first and the loads are shared out again in
  equal halves by distance;
* scan hops at the registers of split leaves are repaired to 20 ps, the
  others to 5 ps as before, and electrical repair runs again after hold;
* electrical repair keeps a slew margin of 15%.

2 Result
========

The stage's own report, on its extraction, is given in the next table
beside r18's ECO and the second trial on the same routed block.

=============================  ==========  ==========  ==========
Figure                         r18 ECO     trial 2     r20
=============================  ==========  ==========  ==========
setup WNS, slow                +12.6 ps    +10.8 ps    -56.5 ps
setup endpoints failing        0           0           18
hold WNS, fast                 -13.6 ps    -3.7 ps     -18.8 ps
hold endpoints failing         1           1           14
slew pins over 320 ps          22          1           5
buffers from repair_design     46          119         189
hold and split-hop cells       246         440         441
threads                        8           6           8
=============================  ==========  ==========  ==========

Setup fails on the tag write paths from the integer free list's head
column. The worst runs from ``u_free_int.head_column[4]_reg`` to
``u_map_int.g_shadow[0].copy_q[283]_reg/D`` through ``wire36371`` and
``wire36370``, two BUFx6f repeaters that the ECO's electrical repair
added under the 15% margin, which take 175 ps together:

.. code-block:: text

     1   21.5  187.2   83.8  859.1 v _55860_/Y (OR3x1_ASAP7_75t_SL)
     1   18.5   45.4  111.7  970.8 v wire36371/Y (BUFx6f_ASAP7_75t_L)
     1   24.4   46.0   63.7 1034.5 v wire36370/Y (BUFx6f_ASAP7_75t_L)
                             -56.5   slack (VIOLATED)

All 14 hold misses are scan hops at registers of split leaves, five of
them at the integer map's ``g_shadow[1]`` leaf of three and three loads
(-18.8 ps at ``copy_q[353]``), the others at the vector map's copies. The
split leaves are timed on estimated clock wires until the reroute, and
across r18, the two trials and r20 their routed arrival has differed from
the estimate by up to about 40 ps.

3 Sign-off
==========

Sign-off ran after the views, as ``make signoff`` runs it, with r18's
pending rows and figures record. The verdict was SIGNOFF FAIL: 25 checks
pass, clocks and record fail, and slack and electrical are open. The next
table gives the checks that are not passed, and the own checks.

==================  ========================================================
Check               Figure
==================  ========================================================
slack               setup -56.5 ps at SS (18 endpoints). Hold -18.8 ps at
                    FF (14), -12.8 ps at TT (5), -3.6 ps at SS (2), all on
                    scan hops between shadow copies at split leaves
electrical          5 pins over 320 ps at SS, the worst 353.7 ps at
                    ``wire36491/A``
clocks              fail: clock-pin slew 113.9 ps at TT at
                    ``u_map_vec.g_shadow[0].copy_q[41]_reg/CLK``, 7 pins
                    over 60 ps (r18: 47.0 ps)
record              fail: setup slack -0.0565 ns against r18's recorded
                    0.0160 ns
check_rc            fail, as r18 (the layer table is unchanged)
check_margin        fail, 96 over 60 ps, the most 201.3 ps at
                    ``u_store_sram0.sram/wd_in[177]`` (r18: 63, 104.2 ps)
==================  ========================================================

Drc, lvs, routing, ir and power pass, as do scan shift, the four-state
check, check_vt, check_utilization and check_clock_cells. The figures
were not recorded into runs/signoff.csv, which keeps r18's.

4 Conclusion
============

Every variant of the reworked stage measured worse than r18's on the
same routed block: trial 1 on hold and clock slew, trial 2 on clock slew
(68.3 ps at TT at the register of the hop it missed), and r20 on every timing item. All
of them put more delay cells into the shadow register arrays than r18's
246, and in all of them the split leaves and their gates came out of the
reroute with more clock-pin slew. Commit ``71e3f49`` had taken the slew
margin back to 10%; the commit after it returns ``flow/lib/eco.tcl`` to
r18's, so that the head builds the release's block again. The renamed
estimate of a split leaf and the other changes stay in the history at
``71e3f49``.

The remaining misses all come from the clock leaves that the ECO splits.
The cause lies in the clock-tree stage, whose gate copies of the vector
map drive 22 registers (100.1 ps at SS routed on r18) and whose
integer-map copy ``g_shadow[1].u_gate.gate_clone33`` drives six registers
spread over about 20 um. Sizing those leaves at the clock-tree stage for
the routed slew, so that the ECO need not split any, is the next change.
It reruns every stage from the clock tree and could not be run in this
session.
