.. ==========================================================================
.. index.rst  Table of flow runs
.. ==========================================================================

=================
Larkspur-REN runs
=================

Each run that decided something is listed in the next table, with a
record of its own. Slack is setup at the slow corner unless stated, hold
is at the fast corner, overflow is the global-route overflow of the
placed block, and area is standard-cell area with the core size.

====  ===========================  ===========  ========  ==========  ========  ========  =====  ===========================
Run   Change                       Stage        WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area
====  ===========================  ===========  ========  ==========  ========  ========  =====  ===========================
r01   first full RTL, SHADOWS 4    synthesis    n/a       n/a         n/a       n/a       n/a    7,061 um² cells
r02   first floorplan and place    placement    -393.1    -48,709.6   not run   not run   n/a    7,591 um², 321.84 x 79.92
r03   east registers, SHADOWS 6    placement    +81.8     0.0         not run   20,952    n/a    7,516 um², 321.84 x 79.92
r04   shadow gate enable fix       placement    +81.4     0.0         not run   24,311    n/a    321.84 x 79.92 core
r05   macro pin edges to logic     placement    +82.2     0.0         not run   5,658     n/a    321.84 x 79.92 core
r06   trial tree, four copies      clock tree   -133.6    -7,960.6    +2.7      not run   n/a    57,254 cells
r07   four copies, slot fences     placement    +71.3     0.0         not run   1,292     n/a    52,150 cells, 313.20 x 77.76
r08   tree, scan hold margin       clock tree   -10.0     -17.5       +4.4      n/a       n/a    57,301 cells
r09   route at 85% of tracks       routed       -586.9    -43,225.0   -51.2     40        0      r08 tree, 0 router markers
r10   clock branch buffers         clock tree   -1.7      -1.7        +4.4      n/a       n/a    56,862 cells
r11   sign-off of r09, no ECO      sign-off     -586.9    -43,140     -51.2     40        0      r08 tree, 59,214 cells
r12   route of the r10 tree        routed       -162.3    -64,616.5   -30.4     34        2      r10 tree, 33 router rounds
r13   sign-off of r12, no ECO      sign-off     -162.3    -65,120     -35.7     34        2      58,352 cells, 69.2% final
r14   ECO and make signoff         sign-off     -415.4    -48,510     -92.4     n/a       1      58,839 cells, 14 open nets
r15   ECO gate order, signoff      sign-off     -419.0    -44,170     -91.8     n/a       1      58,839 cells, 0 open nets
r16   4:1 outline, layer reserves  placement    +82.2     0.0         not run   0         n/a    320.76 x 76.95 core
r17   route of the 4:1 floorplan   sign-off     -65.1     -115.7      -8.5      0         8      54,667 cells, 0 router markers
r18   wire stretch, full ECO       sign-off     +16.0     0.0         -13.6     0         0      57,221 cells, make signoff
r19   extracted R on M2 to M4      routed       -70.6     -462.8      -23.2     40        0      ECO stopped, 0 router markers
r20   reworked ECO on r18 route    sign-off     -56.5     -581.8      -18.8     0         0      r18 stages, ECO onward again
r21   gate leaves, kept-wire ECO   sign-off     -283.7    -1,092      -10.1     47        0      57,735 cells, make signoff
r22   side-by-side free-list       sign-off     +23.2     0.0         +5.0      0         0      57,112 cells, ECO at 6268b03
r23   macro leaves, ECO passes     sign-off     +9.3      0.0         +5.0      65        0      57,019 cells, recorded
r24   release run, make signoff    sign-off     +9.3      0.0         +5.0      65        0      57,019 cells, equals r23
r25   router share, layer R        GR estimate  -41.6     n/a         n/a       89        n/a    r23 tree, share 20%, 7 trials
r26   critical-net share 20%       GR repair    -67.1     n/a         -4.4      69        n/a    r24 tree, stopped before route
r27   no critical nets, layer R    GR repair    -40.1     n/a         -7.3      0         n/a    r24 tree, first route +46.9
r28   full route after GR repair   GR repair    +35.8     n/a         -3.9      0         n/a    r24 tree, 0 overflow at end
r29   release run, make signoff    sign-off     +42.5     0.0         +4.9      0         0      56,875 cells, 8 over 60 ps
r30   free list beside its map     GR repair    -95.3     n/a         -23.1     99        n/a    best of 5 floorplans (E), 4 threads
r31   spares, margins 70/30/40     sign-off     +24.0     0.0         +5.0      69        0      56,955 cells, 6 over 60 ps
r32   spares clear of macros       sign-off     +68.8     0.0         +5.0      106       0      5 over 60 ps, store0 pins
r33   delay cells sized per pin    sign-off     +38.4     0.0         -6.9      103       0      scan_in[15] hold miss
r34   release run, scan-in margin  sign-off     +46.3     0.0         +5.0      0         0      57,935 cells, 28.9 ps most
r35   ctl_clk root cell            sign-off     +22.9     0.0         +5.0      66        0      56 over 60 ps, ctl -6.9 ps
r36   ctl root cell, port nets     sign-off     +57.7     0.0         +4.9      0         0      57,818 cells, ctl +4.7 ps
r37   spare reach, 2.16 um         GR repair    +31.0     n/a         -6.0      76        n/a    54 clusters, stopped at GR
r38   tree cells off M7 straps     sign-off     +32.6     0.0         +4.6      11        0      1 slew pin, 69.0 ps loss
r39   halfway detour repeaters     sign-off     +28.0     0.0         +5.0      11        0      0 slew pins, 87.0 ps loss
r40   weak drivers, delay cells    sign-off     +34.9     0.0         +1.4      11        0      18 slew pins, 57.9 ps loss
====  ===========================  ===========  ========  ==========  ========  ========  =====  ===========================

Records:

* r01 First synthesis, full RTL
* r02 First floorplan and place
* r03 SHADOWS setting and the placed timing
* r04 Placement after the shadow fix
* r05 Macro pin edges turned to logic
* r06 Trial clock tree, four-copy place
* r07 Four shadow copies and slot fences
* r08 Clock tree on the fenced placement
* r09 Global route and repair of the tree
* r10 Branch buffers in the free register tree
* r11 Full sign-off on the r09 routed block
* r12 Route of the r10 tree
* r13 Sign-off of the r12 routed block
* r14 ECO stage and make signoff on the r12 block
* r15 First make signoff to its end
* r16 Outline, map fences and global-route demand
* r17 Placement to detailed route, 4:1 outline
* r18 Full make signoff from an empty build
* r19 Layer resistance from extraction
* r20 Reworked ECO stage on r18's routed block
* r21 Gate-copy leaves sized for routing, kept-wire ECO
* r22 Free-list macros side by side
* r23 Macro leaves sized for arrival
* r24 Release run, one make signoff
* r25 Margin losses traced, global-route trials
* r26 Critical-net share of 20% in global route
* r27 Global route with no critical nets
* r28 Global route: repair, then route the block again
* r29 Release run, full global re-route
* r30 Floorplan trials: integer free list beside its map
* r31 Release run of release 1.1, spare cells and new margins
* r32 Spare clusters clear of the macros, full run
* r33 Delay cells sized per pin, full run
* r34 Release run: scan-in ports at the full hold margin
* r35 One more ctl_clk trunk cell at the root, full run
* r36 ctl_clk root cell, clock port nets without the trunk rule
* r37 Spare clusters within the reach, stopped at global route
* r38 Clock tree cells clear of the M7 strap columns, spare clusters in reach
* r39 Halfway repeaters for detoured nets in the ECO
* r40 Weak drivers and lighter delay cells in the ECO, margin loss
