.. ==========================================================================
.. r34_release_run.rst  Release run of release 1.1
.. ==========================================================================

======================================================
r34 Release run: scan-in ports at the full hold margin
======================================================

1 Run
=====

Run r34 is ``make signoff THREADS=8 RECORD=1`` of commit ``cb87610`` in a clean clone
beside the project's checkout, with an empty build folder, on 8 threads pinned to eight
cores (0 to 7), from 08:25 to 11:05 on 2026-12-27. Against run r33 (commit ``7c58291``)
it changes one thing: the scan inputs that the ``scan_in`` ports feed are repaired at
the full hold margin of 20 ps, in a pass of their own between the functional paths and
the scan hops (design specification, section 10.5). From the clock tree on it shared
the machine with run r35 on the other seven cores. The stages are given in the next
table, with run r32's times beside them.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r32 (s)
=================  ==========  ===========  ==========
technology         2           0.1          3
synthesis          109         0.4          139
floorplan          13          0.6          14
global placement   215         1.2          262
placement          176         2.2          230
clock tree         206         1.8          233
global route       1,329       2.8          2,236
detailed route     3,539       15.9         4,466
ECO, repair        265         4.9          348
ECO, route         1,125       13.9         1,934
ECO, second pass   1,205       13.8         1,577
ECO, clean-up      117         2.5          180
finish             82          2.8          132
views              159         1.8          249
=================  ==========  ===========  ==========

From the technology set-up to the views the run took 2 hours 22 minutes, sign-off
13 minutes and the own checks 4 minutes: 2 hours 40 minutes in all.

2 Result
========

The stage reports give the lines below.

::

    spare cells                         552 in 46 clusters, 46 tie cells, 1.01 %
    clock tree: 16 scan-in pins under 20 ps, 16 isolating cells, 10 delay cells added
    global-route overflow                 0
    setup WNS at global route         +40.1 ps
    overflow after its repair             0
    setup WNS after its repair        +21.7 ps
    router markers                        0 in 3,408 s (14 rounds)
    ECO: pass 1 leaves 10 slew pins and 1 capacitance pin; pass 2 kept, no miss
    ECO clean-up: 0 markers, nothing rerouted
    cells 57,935, spare cells and ties 598, fill and decap cells 85,515, GDS 125.4 MB

Sign-off with ``--record`` gave the verdict below and wrote its figures to
``runs/signoff.csv``:

::

    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures read from sign-off's report:

::

    setup WNS       +46.3 ps SS, +222.1 ps TT, +296.3 ps FF (r32: +68.8, +206.7, +272.6)
    hold WNS        +16.5 ps SS, +9.8 ps TT, +5.0 ps FF, the same in the shift mode
    clock-pin slew  36.2 ps at TT; core_clk port skew 24.8 ps at SS, scan_clk 37.3 ps
    data slew       worst 315.4 ps at SS (place27435/A, limit 320), 0 pins over
    IR drop         0.95 % VDD, 1.14 % VSS (estimate)
    power           55.21 mW, 37.80 mW of it in the macros (estimate)
    wire            930,247 um, 1,000,940 vias
    ctl_clk mean    -33.4 ps SS, -27.6 ps TT, -24.3 ps FF against core_clk (r32: -28.7, -23.4, -20.3)

The project's own checks gave the results in the next table.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    no unknown sample
SLVT share          pass    374 of 58,533 cells, 0.6% (limit 25%)
utilization         pass    52.0% at the floorplan, 71.0% of the core finished
clock cells         pass    750 cells to 5,814 clock pins, no delay cell in the clock net
wire RC             pass    C within 2.5%, R within 1.3% on every layer
margin loss         pass    1,000 worst endpoints, the most 28.9 ps at
                            u_map_vec.g_entry[22].entry_q[2]_reg/D (limit 60 ps)
==================  ======  ==========================================================

Every line of the summary passed, and ``make signoff`` still ended in a failure: its
summary rule matched only a bare ``SIGNOFF PASS`` line, where sign-off's verdict goes
on with its counts. Commit ``e073bed`` corrects the rule (``make signoff-verdict``) and
holds it to one passing and eight failing summaries (``tests/cases/verdict_test.sh``);
the corrected rule passes r34's summary.

3 Outcome
=========

Then ``signoff run --release`` on the same build, at commit ``e073bed`` (the corrected
summary rule and an empty pending list; no flow, constraint or RTL file differs from
``cb87610``), with its own output folder, gave the verdict below, with the record
compared (18 of 18 items), from 11:08 to 11:27.

::

    SIGNOFF PASS larkspur_ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is therefore signed off on this run.

The global route of r34 reached 0 overflow in its first route and in the route after
its repair, where r32 and r33 ended the second route with 106 and 103. Only the clock
tree's delay cells at the 16 scan-in pins differ from r33's inputs, so the change is
not taken as a fix of the overflow (design review, row 54).

The guides of the global-route database crossing the main cut lines are given in the
next table, as a share of each line's tracks outside the macros
(``scripts/cut_demand.py``), beside r29's.

=====================  ========  ========
Cut line               r29       r34
=====================  ========  ========
x = 72.4 um (slot 2)   76.2%     71.8%
x = 100 um             71.6%     70.4%
x = 135 um (store1)    86.0%     85.9%
x = 175 um (store2)    80.8%     76.3%
x = 212 um             66.0%     64.5%
y = 53 um, vertical    38.6%     41.5%
=====================  ========  ========

The detailed route took 3,408 s over 14 rounds to 0 markers (r29: 6,462 s over 30
rounds; r31: 5,489 s over 33 rounds and 1 marker).

4 Analyses on the build
=======================

The scripts that ``make correlation``, ``make hold-margins``, ``make
integration-figures``, ``make clock-levels`` and ``make spare-reach`` call were run on
r34's build after the run, on 8 threads pinned to cores 0 to 7, as those targets call
them.

Setup loss from each stage to the ECO result among the 1,000 worst endpoints, in ps
(design specification, section 10.4):

::

    stage           margin stage WNS   median      90%     most over margin
    synthesis          150  -3962.3    462.9    518.5    700.4        904
    placement           70     71.2      3.0     33.5    140.8          1
    clock tree          30     32.1    -28.1     -1.9     29.0          0
    global route        40     28.6     11.0     29.3     80.7         48

Hold slack at FF from the clock tree to the ECO result, in ps (section 10.5):

::

    paths       margin  followed  clock tree  global route  route    ECO  loss 90%  most
    functional      20      1790       +16.6          +6.5   -1.0  +16.2      13.8  32.2
    scan             5      4168        +3.6          -3.8   -2.3   +5.0       2.2  12.2

The ``core_clk`` tree by level at SS, 2nd to 98th percentile of the 5,753 registers:

::

    part      tree (ps)  routed (ps)
    trunk           8.2         15.4
    tile           13.3         17.4
    branch         12.1         14.0
    leaf           12.5         12.9
    total          25.8         44.9   (routed 37.4 ps at TT, 33.3 ps at FF)

The clock-tree stage logged the ``ctl_clk`` registers 15.8 ps before the ``core_clk``
mean, halfway between SS and FF, and the finished block has them 33.4 ps (SS), 27.6 ps
(TT) and 24.3 ps (FF) early, as sign-off's report and the integration figures agree.

Spare reach on the placed block: 46 clusters for 5,907 registers and clock gates, 50%
within 10.0 um, 90% within 18.1 um, 95% within 27.1 um, the worst 53.6 um at
``u_map_int.g_shadow[1].copy_q[267]_reg``; 355 (6.0%) past 25 um, 205 of them in the
integer map, 99 in the integer free list, 45 in the vector map and 6 in the egress
checkpoint registers. These figures equal those read on run r32's placement, whose
placement inputs are the same as r34's.
