.. ==========================================================================
.. r36_ctl_root_port_nets_run.rst  ctl_clk root cell, port nets without the trunk rule
.. ==========================================================================

=====================================================================
r36 ctl_clk root cell and clock port nets without the trunk rule
=====================================================================

1 Run
=====

Run r36 is ``make signoff THREADS=8 RECORD=1`` of commit ``f0c071b`` in a clean clone
beside the project's checkout, with an empty build folder, on 8 threads pinned to eight
cores (0 to 7), from 17:50 on 2026-12-27, beside run r37 and its trials on cores 8 to
14. Against release run r34 (commit ``cb87610``) it changes two things in
``flow/larkspur_ren/clock.tcl``, both from run r35 and trial t36a:

* one more BUFx24 between the ``ctl_clk`` port and its first trunk cell, beside it
  (run r35's three lines), so that the ``ctl_clk`` registers come within the 10 ps of
  the skew budget;
* the two clock port nets, from the north pins to their first cells, keep the default
  rule, where every trunk net had carried ``clock_trunk`` (twice the spacing on M6 and
  M7), since with it the second global route overflowed on M7 where both port nets
  share one column (design review, row 54).

The commits after ``f0c071b`` on the way to the head change documents only, apart from
the spare-cell rule of run r37, which was merged and reverted. The stages took the
times below, about twice r34's on this machine.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r34 (s)
=================  ==========  ===========  ==========
technology         8           0.1          2
synthesis          258         0.4          109
floorplan          31          0.6          13
global placement   480         1.2          215
placement          397         2.2          176
clock tree         531         1.8          206
global route       3,084       2.8          1,329
detailed route     6,858       13.9         3,539
ECO, repair        439         4.9          265
ECO, route         3,606       14.2         1,125
ECO, second pass   0           0.0          1,205
ECO, clean-up      242         2.5          117
finish             138         2.8          82
views              285         1.7          159
=================  ==========  ===========  ==========

The ECO's second pass was not run, since the first left no miss.

2 Result
========

The stage reports give the lines below.

::

    spare cells                         552 in 46 clusters, 46 tie cells, 1.01 %
    clock tree: ctl_clk tile input +7.0 ps from its twin, registers -0.5 ps from the
                core_clk mean (halfway between SS and FF); -3.2 ps at SS, -1.1 ps at FF
    clock tree: 16 scan-in pins under 20 ps, 16 isolated, 13 cells added
    global-route overflow                 0
    setup WNS at global route         +33.2 ps
    overflow after its repair             0
    setup WNS after its repair        +40.3 ps
    router markers                        0 in 6,657 s (11 rounds)
    routed, before the ECO: setup +46.4 ps at SS, hold -10.2 ps at FF (6 ctl_clk
                endpoints), ctl_clk mean +4.1 ps at SS and +4.7 ps at FF against core_clk
    ECO: pass 1 leaves no miss (setup, slew, capacitance, markers, antennas);
         pass 2 not run; 278 cells added, 263 of them hold delay cells
    ECO clean-up: 0 markers, nothing rerouted; setup +44.5 ps at SS, hold +4.9 ps at FF
    cells 57,818, spare cells and ties 598, fill and decap cells 85,475, GDS 124.4 MB

The global route equals trial t36a's, which took r35's clock tree and its port nets
off the rule, to the 0.1 ps: both the clock tree and the global route of r36 are those
of r35 with the rule taken off the port nets.

Sign-off with ``--record`` gave the verdict below, from 22:24 to 22:48, and wrote its
figures to the clone's ``runs/signoff.csv``, which was then copied to the project's
(commit ``74e46c6``):

::

    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures read from sign-off's report:

::

    setup WNS       +57.7 ps SS, +216.3 ps TT, +283.7 ps FF (r34: +46.3, +222.1, +296.3)
    hold WNS        +17.3 ps SS, +9.3 ps TT, +4.9 ps FF, the same in the shift mode
    clock-pin slew  40.9 ps at TT; core_clk port skew 19.1 ps at SS, 15.4 TT, 13.7 FF
    ctl_clk mean    +4.2 ps SS, +4.5 ps TT, +4.7 ps FF against core_clk (r34: -33.4, -27.6, -24.3)
    ctl_clk port skew 3.2 ps at SS; scan_clk 19.1 ps at SS
    data slew       worst 309.2 ps at SS (place31337/A, limit 320), 0 pins over
    IR drop         0.95 % VDD, 1.14 % VSS (estimate)
    power           55.17 mW, 37.80 mW of it in the macros (estimate)
    wire            925,768 um, 991,197 vias
    drc             the deck ran on 60 of the die's 297 windows

From the technology set-up to the views the run took 4 hours 33 minutes, sign-off 24
minutes and the own checks 11 minutes: 5 hours 9 minutes in all, to 22:59. The
project's own checks gave the results in the next table, and ``make signoff`` ended
with success, its summary rule passing.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    no unknown sample
SLVT share          pass    377 of 58,416 cells, 0.6% (limit 25%)
utilization         pass    52.0% at the floorplan, 71.0% of the core finished
clock cells         pass    751 cells to 5,814 clock pins
wire RC             pass    C within 2.6%, R within 1.3% on every layer
margin loss         pass    1,000 worst endpoints, the most 53.0 ps at
                            u_map_int.g_shadow[3].copy_q[188]_reg/D (limit 60 ps)
==================  ======  ==========================================================

3 Outcome
=========

Then ``signoff run --release`` on the same build, from the project's checkout at commit
``74e46c6`` (release 1.2; no flow, constraint or RTL file differs from ``f0c071b``),
with its own output folder, gave the verdict below, with the record compared (18 of 18
items), from 22:49 to 23:20, on cores 8 to 14.

::

    SIGNOFF PASS larkspur_ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore signed off on this run.

The root cell brings the ``ctl_clk`` registers within the 10 ps of the skew budget at
every corner on the signed-off block: 4.2 ps (SS), 4.5 ps (TT) and 4.7 ps (FF) late,
where release 1.1 had them 33.4, 27.6 and 24.3 ps early, and the ``ctl_clk`` port
registers lie within 3.2 ps of their mean. With the port nets off the trunk rule the
global route ended both routes with 0 overflow, as trial t36a had on r35's clock tree,
and the block closed 11.4 ps more setup slack at SS than r34, with hold at FF unchanged
(+4.9 ps). The ECO needed one pass.

The largest margin loss rose from 28.9 ps (r34) to 53.0 ps, at an integer-map shadow
copy, the class of design review, rows 48 and 52, within the 60 ps of the check but
with 7.0 ps to spare. Run r37, beside this run, shows the second route's overflow
coming back on another placement with the same clock rule (run r37 record), so r36's 0
is not taken as a fix of that cause (design review, row 54).

4 Analyses after the release
============================

On 2026-12-28, from 00:24 to 00:37, ``make correlation`` and ``make hold-margins`` and
the four sessions of ``scripts/clock_levels.tcl`` that ``make clock-levels`` runs were
run on r36's build, from the checkout at commit ``cc53e13`` (no flow, script,
constraint or RTL file differs from ``f0c071b``), on 8 threads pinned to cores 0 to 7.
They read the stage databases and wrote reports only.

The loss of setup slack from each stage to the ECO result among the 1,000 worst
endpoints, in ps, is shown in the next table (``reports/correlation.txt``).

============  ======  ========  ======  =====  =====  ========
Stage         Margin  Stage     Loss,   Loss,  Loss,  Over the
                      WNS       median  90%    most   margin
============  ======  ========  ======  =====  =====  ========
synthesis     150     -3,962.3  486.2   523.5  602.9  925
placement     70      +71.2     8.7     42.4   113.5  23
clock tree    30      +32.1     -19.4   12.0   53.0   41
global route  40      +40.3     5.0     27.4   62.0   13
============  ======  ========  ======  =====  =====  ========

By the rule of the design specification, section 10.4, these losses would set 50, 20
and 30 ps for placement, the clock tree and global route. The 20 largest losses from
the clock tree all start at ``u_free_int.head_column[4]_reg``, and 19 of them end at
integer-map shadow copies, the path class of design review, rows 48 and 52.

The FF hold slack of the endpoints within 50 ps (functional) or 20 ps (scan hops)
after the clock tree is given below (``reports/hold_margins.txt``).

::

    paths       margin  followed  clock_tree  global_route  route   eco    loss 50%  90%   most
    functional      20      1787       +16.6         +16.8  +10.4  +18.9       1.3  12.3   28.7
    scan             5      4169        +3.6          +0.7  -10.2   +4.9       0.5   2.2    9.7

The spread of the ``core_clk`` arrival across its 5,753 registers, from the 2nd to the
98th percentile, is 25.8 ps at the clock tree (placement estimate, SS) and 37.3 ps
(SS), 30.6 ps (TT) and 26.7 ps (FF) on the finished block with its extraction. At SS
the routed parts are 6.8 ps (trunk), 17.6 ps (tile stage), 13.6 ps (branch stage) and
12.5 ps (leaf stage) (``reports/clock_levels_*.txt``).
