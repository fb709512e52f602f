.. ==========================================================================
.. r19_extracted_resistance.rst  Layer resistance from extraction
.. ==========================================================================

=============================================
r19 Layer resistance from extraction
=============================================

1 Run
=====

Run r18 failed the wire resistance target on M2, M3 and M4, where the
kit's figures lay 54.3%, 15.1% and 12.0% above extraction. Commit
``5c0f44c`` took those three layers from r18's extraction (29.97, 31.56
and 18.13 ohm/um) and kept the kit's figures on M5 to M7. Only the
global-route estimate reads the layer table. ``make signoff`` ran on 8
threads in a clean clone with an empty build folder. The same commit
carried ECO changes, and the ECO stage was stopped in its detailed route
once two trials on r18's routed block (section 3) had shown what it would
leave, so that the release run could have its cores. Trials of the ECO
ran beside this run on 6 threads.

=================  ==========  ===========
Stage              Time (s)    Peak (GB)
=================  ==========  ===========
synthesis          132         0.4
floorplan          17          0.6
global placement   284         1.3
placement          199         2.1
clock tree         211         1.8
global route       3,181       2.7
detailed route     5,246       13.5
=================  ==========  ===========

Synthesis, placement and the clock tree gave the same reports as r18,
since the stages before global route do not read the layer table.

2 Result
========

The global-route estimate now agrees with the routed block before its
repair. The global route itself changed on the same clock-tree database,
with more wire on M5 (34.6% of its tracks against 31.3%) and M7, and it no
longer reached 0 overflow. Why the router's result moved with the
resistance table was not traced. The next table compares the stages from
global route on with r18.

=====================================  ==============  ==============
Figure                                 r18             r19
=====================================  ==============  ==============
global-route overflow (M6, M7)         0               40 (2, 38)
global route wire length               978,283 um      996,335 um
setup WNS at global route, before and  -243.8 ps       +8.2 ps
after its repair                       -80.5 ps        -165.3 ps
routed setup WNS at SS                 -3.3 ps (2)     -70.6 ps (16)
routed hold WNS at FF                  -8.5 ps         -23.2 ps
routed slew pins over 320 ps           111, 563.8 ps   1,139.9 ps at
                                                       ``place31101/A``
detailed route                         4,157 s, 0      5,118 s, 0
                                       markers         markers
=====================================  ==============  ==============

The worst path after the global-route repair runs through
``wire34125``, a BUFx16f that drives 89.8 fF to ``place31101``, and the
wire alone takes 672 ps. It is the path of ``g_egress[4].slot_q[34]_reg``
and the 16 routed setup misses. Detailed routing started at 40 overflow,
against the rule of starting only at 0, and ended with 0 markers.

The extracted resistance made the estimate right and the routed block
worse. The release therefore goes back to the kit's resistance, and the
item stays open in signoff/pending as ``rc_resistance``.

3 ECO trials on r18's routed block
==================================

The ECO stage of this commit was tried on r18's routed database, outside
the flow, on 6 threads. Each trial took about 83 minutes and 17 GB. The
next table gives the stage's own report on its extraction.

=============================  ==========  ==========  ==========
Figure                         r18 ECO     trial 1     trial 2
=============================  ==========  ==========  ==========
setup WNS, slow                +12.6 ps    +16.4 ps    +10.8 ps
hold WNS, fast                 -13.6 ps    -17.0 ps    -3.7 ps
hold endpoints failing         1           39          1
slew pins over 320 ps          22          4           1
hold cells added               246         1,371       440
=============================  ==========  ==========  ==========

Trial 1 ran commit ``5c0f44c``. The split clock leaf's old net is renamed
there, so that it keeps its estimate instead of the extraction of all its
former loads, which had hidden r18's hold miss. Its scan hops were
repaired to 10 ps, which put 1,177 delay cells into the register arrays.
All 39 misses were scan hops at registers of split leaves, and the clock
pins of those leaves and their gates read up to 106.7 ps at TT.

Trial 2 ran commit ``ebfc9d6``: 5 ps on ordinary scan hops, 20 ps on the
260 scan pins at split leaves, and electrical repair again after hold.
Its one miss was a scan hop whose capturing register sat on the old half
of a leaf that the legalizer had crossed, with the copy placed 11 um
beyond its half, so that the register was clocked through 26.3 fF of
wire (68.3 ps at TT). Commit ``81e7b4b`` legalizes the copies first and
then shares the loads out in two equal halves by distance, and raises
the ECO's slew margin to 15%, since trial 2's slew pin came out of the
reroute 12% above its repaired figure.

4 Open
======

The resistance target stays open. The overflow on M6 and M7 and the
unbuffered long net at ``place31101`` would need to be understood before
the extracted figures return. An ECO trial of commit
``d03e4b8`` on this run's routed block was stopped in its detailed route
once run r20 had shown that stage to be worse, and gave no figures. Its
repair added 95 hold cells and 200 delay cells at 300 scan pins of split
leaves.
