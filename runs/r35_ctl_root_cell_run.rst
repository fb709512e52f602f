.. ==========================================================================
.. r35_ctl_root_cell_run.rst  Full run with one more ctl_clk trunk cell
.. ==========================================================================

=====================================================
r35 One more ctl_clk trunk cell at the root, full run
=====================================================

1 Run
=====

Run r35 is ``make signoff THREADS=8 RECORD=1`` of commit ``3c74650`` (branch
``trial-ctl-root``) in a clean clone beside the project's checkout, with an empty build
folder, on 8 threads pinned to seven cores (8 to 14), from 08:45 to 12:10 on
2026-12-27, beside release run r34 on the other eight cores. Against r34 (commit
``cb87610``) it changes one thing: one more BUFx24 between the ``ctl_clk`` port and the
first ``ctl_clk`` trunk cell, beside it. In ``flow/larkspur_ren/clock.tcl`` these three
lines go after the loop that builds the ``ctl_clk`` trunk, before the port net is
connected to ``$load``:

::

    set control_root [add_cell $clock(trunk_buffer) clock_control_root {*}[$inst getLocation]]
    lappend trunk_nets [connect $control_root [list $load]]
    set load [location [clock_input $control_root]]

The change was chosen on r34's clock-tree database, in a session of its own (not in
the repository), which measured the ``ctl_clk`` register mean against the ``core_clk``
mean at SS and FF with placement parasitics for each way of slowing the ``ctl_clk``
trunk:

::

    way                                                 SS (ps)   FF (ps)
    as built (r34)                                       -20.8     -15.4
    one more BUFx24 at the root                           +3.9      -0.2
    one more BUFx16f at the root                          -2.2      -3.8
    one more BUFx12f at the root                          -5.9      -6.0
    every ctl_clk trunk cell BUFx16f                     -43.4     -31.1
    every ctl_clk trunk cell BUFx12f                     -54.0     -39.5
    every ctl_clk trunk cell BUFx6f                      -39.1     -38.4
    each trunk cell sized to its twin's load arrival      +5.7     -11.5

A weaker trunk cell slows the trunk at one corner more than at the other, or speeds it,
since a weak cell drives the long trunk wires with a slower edge; one more cell of the
trunk's own master slows it alike at both corners.

2 Result
========

=================  ==========  ==========
Stage              Time (s)    r34 (s)
=================  ==========  ==========
synthesis          113         109
global placement   243         215
placement          188         176
clock tree         216         206
global route       1,503       1,329
detailed route     4,389       3,539
ECO, repair        290         265
ECO, route         1,608       1,125
ECO, second pass   1,807       1,205
ECO, clean-up      198         117
finish             141         82
views              230         159
=================  ==========  ==========

::

    clock tree: ctl_clk tile input +7.0 ps from its twin, registers -0.5 ps from the
                core_clk mean (halfway between SS and FF); -3.2 ps at SS, -1.1 ps at FF
    global-route overflow                 0
    setup WNS at global route         +20.7 ps
    overflow after its repair            66 (63 on M7)
    setup WNS after its repair        +17.7 ps
    router markers                        0 in 4,259 s (17 rounds)
    ECO: pass 1 leaves 28 slew pins; pass 2 kept, no miss; clean-up 0 markers
    cells 58,001, spare cells and ties 598, fill and decap cells 85,473

Sign-off with ``--record`` (figures to the clone's ``runs/signoff.csv`` only):

::

    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup WNS       +22.9 ps SS, +225.8 ps TT, +299.2 ps FF (r34: +46.3, +222.1, +296.3)
    hold WNS        +18.4 ps SS, +10.0 ps TT, +5.0 ps FF
    clock-pin slew  32.6 ps at TT; core_clk port skew 29.0 ps at SS
    ctl_clk mean    -6.9 ps SS, -5.7 ps TT, -4.9 ps FF against core_clk (r34: -33.4, -27.6, -24.3)
    data slew       worst 315.7 ps at SS, 0 pins over
    power           55.25 mW (estimate); wire 937,556 um

The own checks passed except the margin loss:

::

    check_margin: FAIL 1000 worst endpoints, largest loss 93.3 ps at
                  u_map_int.g_shadow[0].copy_q[211]_reg/D (limit 60 ps), 56 over

The endpoints over 60 ps are the integer map's shadow copies, the class of release
1.0 and run r31 (design review, rows 48 and 52).

3 Outcome
=========

The root cell brings the ``ctl_clk`` registers within the 10 ps of the skew budget at
every corner on the finished block, for the first time: 6.9 ps early at SS, 5.7 ps at
TT and 4.9 ps at FF. The block itself is worse than r34's: its global route ended its
second route with 66 overflow (r34: 0), the detailed route took 4,259 s (r34: 3,408 s),
and 56 endpoints of the integer map's shadow copies lost more than 60 ps from the clock
tree. Only the one clock cell differs from r34's inputs, and runs r32 to r34 showed the
second route's overflow moving between 0 and 106 with changes of that size, so the miss
is not read as a result of the root cell. The change is not in release 1.1; it stays
on its branch, to be taken with a fix of the global-route cause (design review,
row 54).

4 Trial beside the run
======================

Trial t36a took r35's clock-tree database, took the trunk rule (``clock_trunk``, twice
the spacing on M6 and M7) off the two clock port nets, ``core_clk`` and ``ctl_clk``,
from the north pins to their first cells, and ran the global-route stage on it in a
session of its own, on 8 threads pinned to cores 0 to 7, from 12:12 to 12:44. Every
trunk net below the first cells kept the rule.

::

                                   r35        t36a
    global-route overflow            0           0
    setup WNS at global route    +20.7 ps    +33.2 ps
    overflow after its repair       66           0
    setup WNS after its repair   +17.7 ps    +40.3 ps
    hold WNS after its repair    -25.6 ps     +0.7 ps

With the rule off the port nets, the second route reached 0 overflow on the same
placement and clock tree, and the repaired block kept 22.6 ps more setup slack. This
points at the two port nets with their doubled spacing, which share one column between
two M7 straps from the pins down to the centre of the core (design review, row 54), as
the cause of the overflow after the repair. The trial was not carried past the global
route, and the change is not in the flow: a full run with the root cell and the port
nets without the rule is the next step.
