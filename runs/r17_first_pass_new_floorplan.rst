.. ==========================================================================
.. r17_first_pass_new_floorplan.rst  Full pass on the 4:1 outline
.. ==========================================================================

============================================
r17 Placement to detailed route, 4:1 outline
============================================

1 Run
=====

The main build ran every stage from the floorplan to the detailed route on
8 threads, with the outline, fences and layer reserves of r16, the grid of
commit ``a00ceba``, the scan-output gates and scan-enable tree of commit
``2a78b80``, and the clock tree and hold repair of commit ``54d7665``.
Synthesis was not rerun, since its inputs had not changed. The routed
block was then finished without the ECO stage and signed off, as r13 was
(section 4). The next table gives each stage's wall time and peak memory.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
floorplan          17          0.6
global placement   301         1.2
placement          188         2.1
clock tree         213         1.9
global route       3,326       2.7
detailed route     4,626       13.3
=================  ==========  ===========

2 Result
========

The next table compares the routed block with r12 and r13, the last
routed block of the old floorplan. Timing is on the extraction of the
detailed route, setup at SS and hold at FF.

===============================  =====================  =====================
Figure                           r12/r13                r17
===============================  =====================  =====================
global-route overflow            34                     0
detailed route                   9,214 s, 33 rounds     4,486 s, 0 markers
router markers                   2                      0
antenna nets                     0                      0
setup WNS, routed                -162.3 ps              -65.1 ps
setup TNS, routed                -65,120 ps             -153.0 ps
failing setup endpoints          1,195                  11
hold WNS at FF, routed           -35.7 ps               -8.5 ps (29)
hold cells after the tree        3,058                  1,649
routed wire, M2 to M7             969,017 um             859,158 um
===============================  =====================  =====================

Detailed routing reached 0 markers after 10 of its 33 rounds. Its first
round left 48,426 violations, against r12's 77,459.

The clock-tree stage ended at +39.1 ps setup and +2.0 ps hold with
placement parasitics, with a clock-pin slew of 58.4 ps at SS. At global
route the block read -94.3 ps before repair, and the repair ended at
-70.1 ps, but the last incremental global route after the hold repair
moved cells up to 35 um, and the stage's report reads -171.8 ps. With
placement parasitics the same database reads +43.0 ps, so the loss lies in
the global router's wires, not in the logic. Detailed routing then gave
-65.1 ps on extraction. Routing was started without the setup target of
about 20 ps at global route being met, so that the floorplan's detailed
route time and markers could be measured in this run.

3 Faults found
==============

The gate copies' enable buffers (``clock_enable_*``) reach up to 1,427 ps
of slew on the routed block. The clock-tree stage left them unrepaired,
and the repair at global route skips the test enable, which both modes
hold constant. Commit ``e375d82`` repairs them in the clock-tree stage
with ``scan_en`` freed. The routed clock-pin slew at SS rose from 58.4 ps
to 120.2 ps on the leaf nets of ``u_map_int.g_shadow[1]``, and 59 clock
pins are over 60 ps at SS.

4 Sign-off without the ECO stage
================================

The routed database was copied as the ECO stage's output, finished (fill,
GDS) and signed off with ``signoff run`` on 8 threads in a folder of its
own, as for r13. The ECO stage was not run, since its rewrite to keep the
routed wires is not yet in the flow. 22 checks pass, among them routing
(0 markers), ir, lvs, power, gate simulation, equivalence and mutants.
The next table gives the checks that do not, and the project's own checks.

==============  ===========================================================
Check           Figure
==============  ===========================================================
slack           setup -65.1 ps at SS, 6 of 13,327 endpoints (from
                ``core_reset_reg`` to ``u_control.stall_seen[4]``); hold
                -8.5 ps at FF (29 scan hops between shadow copies),
                -1.4 ps at TT (1)
clocks          clock-pin slew 95.7 ps at TT, 14 of 5,801 pins; port skew
                37.3 ps, pass; clock skew 88.8 ps at SS
electrical      541 pins over 320 ps at SS, worst 1,427 ps at
                ``clock_enable_147/A``
drc             8 markers, M6.W.3 and M7.W.3 on the clock trunk (60 of
                297 windows)
ir              1.22% (8.5 mV), pass (estimate); the check fails only on
                its stale pending row
routing         0 markers, pass; fails only on its stale pending row
check_margin    632 of the 1,000 worst endpoints lose more than 60 ps,
                the most 227.2 ps at ``u_control.stall_seen[4]_reg/D``
check_rc        -3.1% to +3.8% on M2 to M7, pass
check_vt        SLVT 1.0%, pass
scan shift      16 chains, 0 mismatches, pass
==============  ===========================================================

Power is 54.4 mW at TT, of which 37.8 mW is the macros' (an estimate).
The failing routed setup paths run from ``core_reset_reg`` and the
free-list window to the control unit's stall and error counters, whose
repair at global route was undone by the last incremental global route.

A second sign-off run of the same database with the restated pending
rows and ``--record`` wrote runs/signoff.csv: 24 checks pass, and drc,
slack, clocks and electrical stay open under their rows.
