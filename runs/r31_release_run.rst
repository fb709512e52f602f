.. ==========================================================================
.. r31_release_run.rst  Release run of release 1.1
.. ==========================================================================

==============================================
r31 Release run, spare cells and new margins
==============================================

1 Run
=====

Run r31 is the release run of release 1.1: ``make signoff THREADS=8 RECORD=1`` of
commit ``910cd1d`` in a clean clone beside the project's checkout, with an empty build
folder, on 8 threads pinned to eight cores (7 to 14). Against release 1.0 (run r29,
commit ``d269916``) it adds the spare-cell clusters of the placement stage (design
specification, section 8.5), sets the setup margins from r29's losses (placement 70,
clock tree 30, global route 40 ps, section 10.4) and logs the ``ctl_clk`` misses in the
clock-tree stage. The floorplan is r29's, since none of the moved floorplans of run
r30 measured better. The stages are given in the next table.

=================  ==========  ===========  ==========
Stage              Time (s)    Peak (GB)    r29 (s)
=================  ==========  ===========  ==========
technology         3           0.1          3
synthesis          113         0.4          116
floorplan          12          0.6          13
global placement   387         1.3          195
placement          180         2.3          188
clock tree         200         1.9          194
global route       1,809       2.8          1,680
detailed route     5,631       14.0         6,605
ECO, repair        234         4.9          234
ECO, route         2,586       14.0         1,615
ECO, second pass   2,215       14.0         1,261
finish             93          2.8          101
views              180         1.7          203
sign-off           about 840   not read     811
own checks         about 300   not read     305
=================  ==========  ===========  ==========

From the technology set-up to the last own check the run took 4 hours 7 minutes
(22:04 to 02:11). Global placement shared its cores for its first minutes with
another session, and its result does not depend on the time. The ECO route met a pin
without an access point (DRT-1231) in its first session and ran a second one.

2 Result
========

The stage reports give the lines below.

::

    spare cells                         540 in 45 clusters, 45 tie cells, 1.01 %
    setup WNS at placement             +61.8 ps (margin 70)
    global-route overflow                 0 after 30 extra rounds
    setup WNS at global route         -27.5 ps
    overflow after its repair            69 (66 on M7)
    setup WNS after its repair        -72.0 ps
    router markers                        1 after 33 rounds, 5,489 s
    ECO: routed block -45.7 ps, hold -9.0 ps at FF, 60 slew pins; after pass 1
         +24.0 ps, +4.9 ps, no slew pin; pass 2 kept; 1 marker left
    cells 56955, spare cells and ties 585, fill and decap cells 79048, GDS 125.3 MB

Sign-off with ``--record`` gave the verdict below and wrote its figures to
``runs/signoff.csv``.

::

    SIGNOFF FAIL larkspur_ren (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      5 of 6 items passed: 1 M3 spacing marker, VSS and net26433 at 175.312 67.483 um

The marker was left by the detailed route and kept through both ECO passes, since the
ECO route keeps every wire whose pins did not change. The project's own checks gave
the results in the next table.

==================  ======  ==========================================================
Check               Result  Figure
==================  ======  ==========================================================
scan shift          pass    16 chains shifted, no mismatch
four-state          pass    no unknown sample
SLVT share          pass    315 of 57,540 cells, 0.5% (limit 25%)
utilization         pass    52.0% at the floorplan, 69.5% of the core finished
clock cells         pass    754 cells to 5,814 clock pins, no delay cell in the clock net
wire RC             pass    C within 4.1%, R within 1.3% on every layer
margin loss         fail    6 of 1,000 endpoints over 60 ps, the most 74.6 ps (r29: 8 and
                            71.4 ps)
==================  ======  ==========================================================

After the run, the flow gained a clean-up stage (commit ``ec1d04b``) that takes the
wires off the nets that the ECO's marker report names, and off the nets of every cell
within a micron of each marker, and routes them again before finishing. The same
``make signoff THREADS=8 RECORD=1`` on r31's build at that commit reran the clean-up,
finishing, views, sign-off and own checks (02:14 to 03:10), since no earlier stage's
inputs changed.

::

    eco_clean: 1 markers in 5_eco.odb, 83 nets routed again
    detailed route 1,794 s (stage 1,939 s, 14.3 GB), router markers 0
    setup WNS +24.0 ps, hold WNS at FF +5.0 ps, no slew, capacitance or fanout pin
    SIGNOFF PASS larkspur_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_margin: FAIL 1000 worst endpoints, largest loss 80.0 ps, 6 over

Every own check gave the result of the table above, but the margin loss of the vector
map's shadow copies of bit 36 grew by 5.4 ps, to 80.0 ps, since one of the rerouted
nets lies on their path. Sign-off's figures moved by at most 0.1 ps (hold +17.5 ps at
SS), and the record was written again to
``runs/signoff.csv``.Then ``signoff run --release`` on the
same build, with its own output folder, gave the verdict below, with the record
compared (18 of 18 items).

::

    SIGNOFF PASS larkspur_ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock figures of the finished block were measured after the run on its build, by
the scripts that ``make integration-figures`` and ``make clock-levels`` call:

::

    ctl_clk mean against core_clk mean  -24.1 ps SS, -20.2 ps TT, -18.1 ps FF (r29: -14.5, -12.2, -11.2)
    core_clk spread, 2nd to 98th pct     29.1 ps at the clock tree, 49.3 ps routed at SS (r29: 29.2, 37.1)
    routed trunk spread                  15.5 ps (r29: 12.2), tile stage 21.9 ps (r29: 20.7)

3 Outcome
=========

The spare cells, the margins, the ECO clean-up and the logged ``ctl_clk`` misses are
in release 1.1, which gives SIGNOFF PASS with its margin-loss check failing, and no
sign-off check objects to the spares. The block routes worse than r29's. The
spare clusters were placed at the registers' nearest open row positions, and 13 of the
45 stand within 5.4 um of a macro, in its pin channel or in the band just north of the
store row, where the
hold buffers of the macro inputs and the map broadcast already crowd the tracks. With
them the global route read -27.5 ps on its first route against +46.9 ps on r29, and
the second route after the repair ended with 69 overflow, 66 of it on M7, where both
clock port nets, each with the trunk rule, share one routing column over 31 um from
the north pins down to their root cells. The margin loss changed its endpoints but not
its size: the 6 over 60 ps are the vector map's shadow copies of bit 36, one integer
map entry and one store write pin.

A trial on the same synthesis at 8 threads (commit ``50d81f7``) kept the clusters
4.32 um clear of every macro keep-out and moved the north clock pins between two M7
straps. Its global-route stage ended at +35.6 ps (r31: -72.0 ps) with 106 overflow,
its detailed route reached 0 markers in 4,277 s, and its ECO read +44.3 ps on the
routed block and +54.6 ps after its first pass, with 3 hold endpoints at up to
-2.0 ps at FF left to its second pass, which was stopped to give the release run its
cores. The clock pins alone did not part the two port nets (trial on ``910cd1d`` with
the pins moved: 114 overflow, 69 on M7). The clusters' worst reach to a register rose
from 21.6 um to 53.6 um, past the 25 um of the specification, because the shadow
copies in the store channel then have no cluster beside them.
