.. ==========================================================================
.. design_review.rst  Review findings on the architecture
.. ==========================================================================

===========================
Larkspur-REN design review
===========================

1 Findings
==========

The architecture was reviewed against the block's requirements before design work
began, by working concrete cases through it and recomputing its budgets. Every fault
that could be shown is a row of the next table, and later findings are added as rows.
Rows 12 and 13 come from a second reading of the architecture, and rows 14 to 17 from
a review of the changes made while the RTL was built. Rows 18 to 29 come from reading
runs r07 to r15, rows 30 to 35 from a review of the changed floorplan and grid, and
rows 36 to 39 from runs r18 and r19, rows 41 to 44 from run r21 and a
review of the changed free-list floorplan, rows 45 to 47 from runs r22 and r23, rows 48 to 51 from runs r24 to r28, and rows 52 to 58 from a reading of release 1.0 and its run r29, the trials of run r30 with a review of their changed floorplan, and release run r31, rows 59 to 61 from runs r32 to r34, and rows 54, 55 and 60 were brought up to
runs r36 and r37. The fixes are carried
in the Larkspur-REN design specification and the Larkspur-REN interface specification,
cited below by section. The last column names the testbench run (its ``+test`` entry)
and the case inside it, or the flow run, that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A checkpoint kept six head tags with no count. With three integer tags free at
       the branch, the other three were stale tags of the previous lap, and after retire
       refilled the list and a redirect moved the head back, the first bundle was given
       tags that were still mapped.
     - high
     - The record keeps up to six head tags and the count of those that were free. A
       bundle that needs more waits for the refill read (design specification,
       section 5.1).
     - ``+test=free_list``, case "checkpoints short of head tags": free list drained
       below six tags, branch taken, list refilled by retire, redirect to the branch by
       shadow and by store, every presented tag compared with the reference model
   * - 2
     - The pop window kept its copy of a row that the tail wrote later. With the list
       empty in mid-row, four pushes reached only the macro, and the next pops took the
       stale window entries.
     - high
     - A push to a row that the window holds is written into the window too, and a
       pushed tag is free only once a pop can see it (design specification, section 3.2).
     - ``+test=free_list``, cases "empty list, pushes into head row" and "push and pop
       each cycle", every presented tag compared with the reference model
   * - 3
     - ``dec_ready`` did not include the registered ``dsp_ready``. With dispatch stalled
       and the ingress register full, decode overwrote the waiting bundle.
     - high
     - ``dec_ready`` is the rename enable term, which includes the registered
       ``dsp_ready`` (interface specification, section 4.2).
     - ``+test=dispatch_stall``, cases "one cycle low", "longer stalls" and "alternate
       and random stalls", every bundle counted by the reference model
   * - 4
     - The history row was written from the egress register, which held no logical
       destinations.
     - medium
     - The egress register keeps the six logical destinations beside the port bits
       (design specification, section 2.1).
     - every run that retires. The history is checked only through its effect, when
       a returned old tag is popped again and compared with the reference model. No
       case reads a history row directly.
   * - 5
     - The checkpoint of a mispredicted branch was never freed, so after 64 redirects
       every branch bundle waited for ever.
     - high
     - A redirect frees ``rdr_ckpt`` and every younger checkpoint, and allocation
       restarts at ``rdr_ckpt`` (interface specification, section 5.2).
     - ``+test=branch_redirect``, case "long run of redirects": 70 redirects with no
       resolve, each followed by a branch bundle that must drain
   * - 6
     - The trim of the branch's history row raced with retire. A retire of that row in
       the redirect cycle returned the old tag of a discarded operation, which was then
       both mapped and free.
     - high
     - The trimmed row and slot are held in a register that masks a retire read of
       that row, and retire reads wait until a store restore has given the history
       position (design specification, section 5.4).
     - ``+test=checkpoints``, case "retire of the branch bundle": ``ret_valid`` for the
       branch's bundle in the redirect cycle and one and two cycles later, by shadow
       and by store. Case "retire with nothing outstanding": two more ``ret_valid``
       right after the branch's bundle retires in the redirect cycle or up to three
       cycles later, by shadow and by store. They must set ``ERROR.RET_EMPTY`` and
       leave ``RETIRES`` and the outstanding count unchanged
   * - 7
     - A ready output computed from flip-flops was high at the edge at which its reset
       took effect, so a transfer was accepted and lost.
     - medium
     - Each reset is registered at its port, and every ready output of its domain is
       low while that register is high (interface specification, section 7.2).
     - ``+test=reset_traffic``, cases "core_rst alone, minimum length", "ctl_rst
       alone" and "both resets together", and ``+test=reset_crossing``, each with
       decode and AXI requests pending. The testbench fails on a ready output that is
       high while its registered reset is high.
   * - 8
     - The store data (1,436 bits) and the map broadcast crossed slot columns 0 to 2
       and needed about 107% of the horizontal tracks there.
     - high
     - The store macros sit in the centre under the maps, so the store data crosses no
       slot column (design specification, section 8).
     - run r02 (first placement): global route overflow and congestion map
   * - 9
     - Six slot columns of 24 um filled the centre and left no width for the maps and
       shadows, which need about 2,900 um² at 70% density.
     - medium
     - Slot columns of about 19 um, with the map block above the store macros (design
       specification, sections 8.1 and 9.1).
     - run r02 (first placement): utilization and density map of the map block
   * - 10
     - The map-loop margin was added up wrongly, giving 400 ps where the architecture's
       own figures gave 200 ps, and the tag wires were left out.
     - medium
     - A budget for each path, with 230 ps of clock and flip-flop overhead and wires of
       125 um (design specification, section 9.3).
     - run r02 (first placement): placed timing at SS with scan, clock gates, OCV and
       uncertainty, by path group
   * - 11
     - The cell estimate left out about 5,500 hold buffers at the macro inputs, the
       repeaters on the map broadcast and the full width of each shadow copy.
     - medium
     - A new estimate of about 50,500 placed cells with four shadow copies, with
       ``SHADOWS`` then set from the measured counts (design specification,
       section 9.5).
     - run r01 (first synthesis) and run r02 (first placement) for the cell counts,
       and run r03 (shadows and east registers) for the counts that set ``SHADOWS``
   * - 12
     - No rule said which bundles at the decode and dispatch ports a redirect kills. A
       wrong-path bundle renamed in the redirect cycle was presented at dispatch with
       no history row, and a wrong-path bundle stalled at decode was renamed on the
       restored map.
     - high
     - ``dsp_valid`` is masked with the registered accepted redirect, the ingress
       register is emptied, decode may withdraw a stalled bundle, and the first
       new-path bundle is defined (interface specification, section 5.2).
     - ``+test=branch_redirect``, cases "branch slot against shadow depth" (a bundle
       offered in the redirect cycle), "withdrawn stalled bundle" and "branch
       discarded in the cycle of its rename". The testbench fails on ``dsp_valid``
       high in the cycle after the sampling edge, and the reference model checks the
       first new-path bundle.
   * - 13
     - A store restore to a checkpoint that held no free head tags, with the next
       bundle needing six tags at a mid-row head, took six cycles with the optional
       register on the store output.
     - medium
     - The free lists restore from the store output in cycle 1, and their first read
       is addressed from it directly. The maps load in cycle 2 from a second read of
       the store (design specification, section 5.3).
     - ``+test=free_list``, case "last free tags, head in mid-row": store restore to a
       checkpoint with no free head tags and a mid-row head, next bundle needing six
       tags. The testbench fails when the redirect latency exceeds 5 cycles.
   * - 14
     - After the east inputs were registered, the redirect liveness test still fed
       the enables of the shadow copies' clock gates, to drop the shadow write of a
       branch renamed in the redirect cycle. A gate's clock pin arrives about 170 ps
       before the registers that the 625 ps input budget counts from, so the path
       from ``rdr_ckpt`` to a gate enable missed by about 40 ps on the six-copy
       placement with the clock-tree offset of a trial tree, and by 134 ps on the
       four-copy trial tree itself.
     - high
     - The shadow copy is written on the rename of a branch bundle alone. In the
       next cycle the registered accepted redirect invalidates the copy that the
       discarded branch wrote, and such a branch counts as allocated for the shadow
       rule (interface specification, section 5.2).
     - ``+test=branch_redirect``, case with a branch renamed in the redirect cycle
       (``STORE_RESTORES`` checked exactly); input timing after the clock tree.
   * - 15
     - With six shadow copies the map block does not fit the 131.5 x 33.1 um strip
       above the store macros. Its flip-flops alone need 2,576 um² at 70% density of
       the 4,355 um², so the placer spread the maps into the west slot region and the
       store data crossed slot columns over the store macros, where M6 is the only
       horizontal layer. The placed block overflows global routing by 17,500 to
       21,000, mostly in the macro rows.
     - high
     - Fixed. The first store and the free-list column face the logic that they
       serve (run r05), ``SHADOWS`` is back at the planned 4, and each slot's read
       and bypass logic is fenced in its own column, which lowered the five-round
       overflow from 19,225 to 1,292 (run r07).
     - Runs r03 to r07 (placement), global-route overflow.
   * - 16
     - The five-cycle redirect bound named free tags as its only precondition. With
       all 128 history rows in use, the first new-path bundle waits for a retire.
     - low
     - The bound also requires a free history row (interface specification,
       section 5.2).
     - Scratch review test only; the bound in ``+test=branch_redirect`` and
       ``+test=free_list`` is checked where a row is free.
   * - 17
     - The cell counts in the specification and in run r03 came from different RTL
       revisions, and the specification said that only the branch's own bundle can
       be outstanding during a restore, which is false.
     - low
     - One set of counts from one revision, and the restore text corrected
       (design specification, sections 5.4 and 9.5).
     - Document review.
   * - 18
     - Congestion. On the r12 placement the centre and the east slots were congested over
       the whole height, and the global route needed 85% of the tracks with 34
       overflow left; detailed routing took 9,214 s. The slot fences at density
       0.6 were the busiest cut lines (85% of the horizontal tracks at slot 4's
       fence).
     - high
     - 4:1 outline, slot fences at 0.45, and global-route reserves of 30% on M2 and M3
       and 5% to 10% above. Fencing the maps above the store macros was tried and
       dropped (placement diverged, 25% more wire).
     - Runs r16 (demand across cut lines before and after) and r17: 0 overflow, detailed
       route 4,486 s with 0 markers.
   * - 19
     - Clock tree. The builder's tree reworked by script had 264 ps of skew at SS, port
       registers up to 107 ps from the mean against 62.5 ps, 112 ps of clock-pin
       slew at TT and 3,058 hold cells.
     - high
     - A tree of the block's own, built from the floorplan: a balanced BUFx24 trunk along
       the block, tile, branch and leaf drivers sized for 45 ps of slew at SS,
       each gate copied to the centre of its register clusters, macros on the
       register tree and ctl_clk sized to core_clk (design specification, section
       8.4).
     - Run r17 clock-tree stage; routed clock figures in r17, section 4.
   * - 20
     - ECO stage. It destroyed every wire and routed the block again, which took 5,509 s
       and 24.7 GB and took setup from -162.3 ps to -419.0 ps.
     - high
     - The ECO repairs on the routed block's extraction (Vt swap first, then
       electrical and hold repair) and keeps unchanged cells in place. Keeping the
       wires of unchanged nets stopped the detailed router with DRT-1231 on the r17
       and r18 blocks, and releasing the nets beside new cells did not avoid it, so
       runs r18 to r20 routed every net again from the incremental global route's
       guides. From run r21 the stage keeps the wires of unchanged nets: the detailed
       route runs in sessions of its own, and a session that stops with DRT-1231
       names its pin, whose cell's nets and those of the cells within a row height
       lose their wires in the next session. On r18's routed block, with r18's
       repair, the stop pin cost one session and 34 nets, and the route ended with
       0 markers in 2,297 s on 6 threads, with 3 slew pins against 22 after r18's
       full reroute (r21 record, section 3).
     - Runs r18, r20 and r21.
   * - 21
     - Scan-output gates were created in the ECO stage on the routed block, and before
       the incremental route had started 14 port nets stayed open (r14).
     - medium
     - The gates are created where the chains are stitched, next to each chain's last
       flop.
     - Scan shift and check_floorplan on the r17 placement; both fail with a gate's
       enable moved to the chain net.
   * - 22
     - Scan enable had no planned distribution; its SE pins reached 705 ps routed (r12).
     - medium
     - The placement stage builds a tree by location (BUFx4 leaves of 24 loads, BUFx8
       branches, BUFx12f trunk). Worst SE slew 137 ps at SS placed.
     - Run r17, reports/3_place_scan_enable.txt; sign-off electrical check.
   * - 23
     - Hold cells sat on setup-critical nets (hold33455 at the free-list head register's
       output) and drove long wires, two over 23.04 fF.
     - medium
     - Each failing pin gets a net of its own with its delay cell at the pin, and hold
       repair keeps the stage's setup margin.
     - Run r17: 1,649 hold cells after the tree; sign-off electrical and slack checks.
   * - 24
     - Detailed routing started from a global route with 34 overflow (r12).
     - medium
     - The global route now reaches 0 overflow. The setup target of about 20 ps at global
       route is still missed (-171.8 ps in the stage's report, +43.0 ps with
       placement parasitics).
     - Run r17, sections 2 and 3.
   * - 25
     - SLVT was used on 1.3% of the cells while setup missed by 162 ps.
     - low
     - Open. Repair may swap to SLVT, and the share is measured by check_vt; no path has
       yet been repaired by a deliberate Vt swap.
     - check_vt in make signoff.
   * - 26
     - The margin table gave 40 ps to the clock tree and 10 ps to routing, while the
       worst path lost about 160 ps between them. The margin check itself read the
       routed block without its extraction, so it reported 53 endpoints over 60 ps
       where 941 were.
     - high
     - The margin check now reads its extraction back as SPEF. The placement and
       clock-tree margins were set from the losses of run r24 at the 90th
       percentile (79.8 and 38.9 ps). The global-route margin stays at 10 ps,
       against 37.9 ps measured on run r29, and is open.
     - check_margin, seen to fail on r15 with 941 endpoints over 60 ps; losses by
       stage on runs r24 and r29 (scripts/correlation.tcl).
   * - 27
     - IR drop of 2.64% on VDD at u_history_sram0 against the project's 2.5%.
     - medium
     - M8 and M9 at 10.8 um, M6 under M8, and M5 and M7 straps of their own over each
       register-file macro: 1.34% on VDD and 1.06% on VSS on the r15 block.
     - Sign-off power and ir on the rebuilt grid; run r17, section 4.
   * - 28
     - Router markers: M3 spacing against VSS at x = 207.7 um (r12) and M2 at
       u_store_sram0 (r15).
     - low
     - With the M2 and M3 reserve, detailed routing of the new floorplan ended with 0
       markers.
     - Run r17.
   * - 29
     - The route report printed the global-route figures without a line break.
     - low
     - Fixed in route.tcl.
     - Run r17, reports/5_route_timing.txt.
   * - 30
     - Supply feed. Sign-off feeds every M9 strap along its length. Fed only at the strap
       ends, the new grid reads 2.45% on VDD on the r15 block, which leaves the
       chip almost nothing.
     - medium
     - The integration notes give the straps' pitch and offsets and require the top
       level's M9 to overlay them.
     - Integration notes, section 1.
   * - 31
     - With the maps left free, 866 of the 1,460 integer shadow flops lie in the west
       slot region, up to 62 um from store0's pins, so the rule that store data
       never crosses a slot column does not hold.
     - medium
     - Open. A soft region for the integer map is the next step; the specification now
       states the measured area.
     - Run r17 placement.
   * - 32
     - Fence density 0.45 read 68 ps worse at global route before repair than 0.6 at the
       same reserves (-183.3 against -115.5 ps, ideal clocks).
     - low
     - Kept, since the routed block of r17 reads -65.1 ps; the worst paths of both
       variants were not compared.
     - Run r16.
   * - 33
     - Placement and the clock-tree stage judge congestion at 25% on every layer, global
       route at its own reserves.
     - low
     - Open.
     - Not covered.
   * - 34
     - The hold-buffer room at macro inputs is sized with HB1xp67, while repair uses
       HB4xp67, and the space is not reserved.
     - low
     - Open.
     - Not covered.
   * - 35
     - The specification's macro power (8.7 mW) is not what sign-off charges (37.8 mW,
       Liberty plus the stated figures), and several outline figures were stale.
     - low
     - Outline, region, channel and track figures updated; the power figure is to be
       restated from the next signed-off run.
     - Document review.
   * - 36
     - A clock leaf split by the ECO kept the routed extraction of all its former
       loads under its old name, so its remaining half was timed 18 ps late at FF,
       and a scan hop from it missed hold by 13.6 ps after the reroute (r18).
     - high
     - Open. Renaming the old net so that it is estimated like the new one, and
       splitting only leaves, were tried with rows 37 and 38 and measured worse
       (run r20). Leaves sized at the clock-tree stage (row 40) left one gate
       leaf to split in r21, but two branch nets in the congested channel of
       row 41 were split instead.
     - Runs r19 (section 3), r20 and r21.
   * - 37
     - Repairing every scan hop to 10 ps in the ECO put 1,177 delay cells into the
       register arrays, and after the reroute the split leaves and their gates read
       up to 106.7 ps of clock-pin slew at TT.
     - medium
     - Ordinary scan hops keep 5 ps. A 20 ps margin only at split leaves was tried and
       not kept (row 36).
     - Run r19, section 3; run r20.
   * - 38
     - The legalizer placed a clock-leaf copy 11 um beyond the half it was to drive,
       so the two halves crossed, and one register was clocked through 26.3 fF of
       wire (68.3 ps at TT, hold -3.7 ps at FF).
     - medium
     - Legalizing the copies first and sharing the loads out by distance was tried and
       not kept (row 36).
     - Run r20.
   * - 39
     - The layer table holds the kit's resistance, 12% to 54% above extraction on M2
       to M4, and the global-route estimate read 77 ps worse than the routed block
       (r18).
     - medium
     - Open. Run r19 took those layers from extraction: the estimate agreed, but the
       global route ended with 40 overflow and the routed block was 67 ps worse, so
       the release keeps the kit's figures.
     - Run r19.
   * - 40
     - The clock-tree stage cut gate registers into clusters of up to 24 within 50
       um, as for leaf buffers. A gate's output is weaker and its registers lie
       among the map's data cells, so the vector map's copies of 22 registers
       routed at up to 100.1 ps at SS and one spread integer copy at 83.7 ps (r18),
       and the ECO had to split nine leaves, whose estimated halves left the hold
       miss of row 36.
     - high
     - Gate copies drive at most 16 registers within 32 um and are sized to 38 ps
       at SS (design specification, section 8.4). On r21's routed block one of
       583 gate leaves was over 55 ps (57.6 ps), against nine up to 100.1 ps in
       r18. The global route of r21 overflowed (47) at the free-list macros' pin
       edge, where the channel holds 44 gates and copies (r18: 31), and a branch
       net there routed at 128.6 ps; that overflow is open (row 41).
     - Run r21, sections 2 and 4.
   * - 41
     - The 10 um channel between the store macro ``u_store_sram2`` and the
       free-list macros overflowed at global route in r21 (47, on M6 and M7,
       in the gcell column at the free-list column's west edge). Stacked in
       one column 56 um high, the free-list macros left M2 and M4 open over
       only the north 21 um of the core there, so the block's east-west
       traffic crossed the column on M6 alone. The clock branch through it
       detoured, clocking ``u_free_sram_vec`` 79.9 ps late, and the ECO's hold
       repair before macro write pins added delay cells whose new nets detoured
       among the kept wires (setup -283.7 ps, slew up to 609.6 ps).
     - high
     - The free-list macros stand side by side on the south edge, both facing
       east, with ``u_free_sram_int`` where the column stood and an 8.64 um
       channel before ``u_free_sram_vec`` (design specification, section 8.2).
       The horizontal tracks across that cut line rise from 1,718 to 2,680,
       above the store row's 2,036. A clock-tree keep-out for the channel
       (commit ``baa0a49``, taken back) had moved no gate copy out.
     - Run r22.
   * - 42
     - The first form of the fix of row 41 centred the store row and both
       free-list macros as one group in a centre widened on both sides. The
       store row moved 8.64 um west while the vector map above it moved 5.5 um
       east, 197 of ``u_store_sram1``'s 256 write-data nets ran back from east
       of its west-facing pins (129 before), and global route overflowed by 101
       at that pin edge and above the store row. Global placement also
       diverged there and was reverted to a snapshot (trial t22).
     - high
     - The store row and ``u_store_sram2``'s channel keep their r21 places. The
       second free-list macro widens the centre to the east only, and the east
       slot region gives up that width (42.3 um in place of 59.6 um), so that
       the history macros keep their region.
     - Run r22.
   * - 43
     - Moved to the south edge beside ``u_free_sram_int``, ``u_free_sram_vec`` lies
       about 28 um further from the vector map than in the column, and in trial
       t22 the worst setup slack from the vector free list into the vector map
       after the clock tree fell from 123.7 to 61.5 ps, with 17 endpoints under
       100 ps. r18 lost up to 104 ps on such paths between the clock tree and
       the routed block.
     - medium
     - No change needed. With the store row and ``u_free_sram_int`` back in their
       r21 places (row 42), the worst setup slack from the vector free list
       into the vector map after the clock tree of r22 is 119.5 ps (r21: 123.7
       ps), with no endpoint under 100 ps.
     - Run r22, clock-tree stage.
   * - 44
     - The channel width counts the inputs of both macros beside a channel,
       though only one of them faces it. This widens the store channel to
       10.8 um where its own pins need 8.64 um, and would widen the free-list
       pair channel with six hold buffers for each input.
     - low
     - Not changed. The store channel's extra width lies before
       ``u_store_sram1``'s pin edge, the busiest pin edge of trial t22, and the
       two free-list channels are at the 8.64 um minimum either way.
     - Trial t22.
   * - 45
     - The global-route stage reported the overflow of its first route only.
       In r22 that was 0, but the incremental route after the stage's repair
       ended with congestion and left 67 overflow over and above
       ``u_store_sram1``, and the detailed route started from those guides.
       The incremental route writes its congestion into the first route's
       report file.
     - medium
     - The stage clears both report files before its last incremental route
       and reports the overflow that it leaves (commit ``a0b6715``). Run r23
       reported 65 after the first route and 1 after the repair.
     - Run r23, global-route stage.
   * - 46
     - The store macros were clocked 13.5 to 23.9 ps after the register mean
       at SS (7.4 to 13.8 ps at FF) in r22's clock-tree stage. The slew
       target alone sizes a leaf that drives one macro clock pin small
       (BUFx6f), behind BUFx4f branch buffers. Every SRAM input has a 50 ps
       hold time, so the lateness adds to the write-data hold repair at the
       store macros' crowded pin edges.
     - medium
     - A late macro leaf takes the stronger cell that brings it nearest the
       register mean within the slew limit (commit ``91712af``). In r23's
       clock-tree stage the store macros came 4.8 to 15.1 ps after the mean
       at SS, memory-write hold at FF rose from +9.7 to +12.7 ps and delay
       cells fell from 1,135 to 1,080. The branch buffers were not changed,
       since they also drive register leaves.
     - Run r23, clock-tree stage.
   * - 47
     - The ECO stage's electrical repair estimates every net that it checks
       from its pins, so it does not see a net whose routed wire detoured,
       and the nets that the ECO itself adds are routed after its repair. r22's
       ECO left 19 slew pins, most on its own delay cells and repeaters, and
       six on two nets whose pins lie within 9 um (net ``_00169_``, 28.1 fF).
     - high
     - A second ECO pass repairs on the first pass's routed block and
       extraction and is kept only if no miss grows (commit ``b33e639``; r22:
       19 slew pins to 6, setup +20.7 ps, hold +4.1 ps). A net over the slew
       limit on its routed wires gets a buffer at its driver (commits
       ``6268b03`` and ``0cd01d9``; r22: 37 slew pins routed, 8 after the
       first pass, 0 after the second; r23: 58, 1 and 0). Its loads that lie
       past 40 um from the driver get a repeater halfway instead, at the
       nearest open row point, since a buffer at the driver left r38's net
       across the store row at 474.4 ps (commits ``c13ac92`` and
       ``e3752cd``; r39: 71 slew pins routed, 16 after the first pass, 0
       after the second).
     - Runs r22, r23 and r39, ECO stage.
   * - 48
     - Every one of the 44 endpoints that lose more than 60 ps from the
       clock tree to the finished block (r23, r24) starts at
       ``u_free_int.head_column[5]_reg`` and ends in the integer map. The
       tags run west from the free-list head at x = 212 um to the map at
       x = 42 um along y = 53 um, the band just north of the store row,
       where the vector map's entries also stand and the global route's
       only horizontal overflow lies. One buffered net there spans 75 um
       and is routed in 156 um, with 87.3 ps of wire delay against 29.2 ps
       estimated.
     - medium
     - Seven global-route trials on r23's clock tree (run r25). A
       critical-net share of 20% in the router, against its own 10%, kept
       the shadow copies' slack and moved the detour to the free list's
       window rows: 12 endpoints over 60 ps at the global-route estimate
       against 84, with -41.6 ps against -7.1 ps before repair. Built into
       the flow (run r26, commit ``fb23fc9``), the stage's repair and its
       incremental route moved the detours to the free list's window rows
       and the checkpoint selects, and the stage ended at -67.1 ps against
       r24's -21.1 ps, so the share was taken out. The fix at the
       cause, more horizontal room in the band or the integer free list and
       map brought together, needs a floorplan change that was not made.
     - Runs r25 and r26.
   * - 49
     - The global route changes when the layer resistances change, because
       the router ranks its critical nets by slack. With the extracted
       resistance of M2 to M4 the free list's window rows detoured instead
       of the shadow copies, and the estimate read -82.2 ps with 162
       endpoints over 60 ps (run r25), which explains the worse route of
       run r19 that its record left untraced.
     - low
     - The kit's resistances stay, and the resistance target stays open
       (``rc_resistance`` in the pending list).
     - Run r25.
   * - 50
     - With no critical nets the global router routes r24's clock tree with
       no overflow, 2.5% less wire and +42.6 ps on its estimate (against 65
       overflow and -7.1 ps with its own share), no endpoint losing more
       than 60 ps, and the same route with the extracted resistance of M2
       to M4 (+46.9 ps). The global-route stage's repair and incremental
       route then end at -40.1 ps with 3 overflow.
     - medium
     - Not taken into the release. The change (commit ``21b3965``) is the
       next step for both the margin and the resistance targets, once the
       loss in the stage's repair is understood.
     - Run r27.
   * - 51
     - The loss in the global-route stage's repair of run r27 came from its
       incremental route, not from the repair's cells: a placement buffer
       and its one load stand 116 um apart before and after the repair, the
       buffer moved 1.9 um in legalization, and its net, routed again through
       the tracks that the first route had filled, came back with 94.7 fF.
     - high
     - The stage repairs on the first route's parasitics and then routes the
       whole block again (commit ``d269916``). On r24's clock tree this ended
       with no overflow and +35.8 ps, against 3 overflow and -40.1 ps; a
       setup repair after the incremental route instead reached +9.1 ps with
       3 overflow.
     - Run r28.
   * - 52
     - The integer free list stands 170 um from the map that its tags are
       written into. Its head column sits at x = 212 um, east of the store
       row, and the map's shadow copies near x = 42 um. On r29 all 8
       endpoints that lose more than 60 ps, and 32 of the 34 over 40 ps,
       start at ``head_column[3]`` or ``[5]``, and the worst net spans 75 um
       and is routed in 144 um.
     - medium
     - Tried and not taken. Five floorplans moved the integer free-list
       macro to the west end of the store row, facing west or east, and
       three of them bounded the pop registers of each free list. None
       measured better than r29's: the best (E) placed at +58.5 ps against
       +83.6 ps, ended the global-route stage with 57 overflow and -95.3 ps,
       and had 401 endpoints over 60 ps at global route against 2. The
       release keeps r29's floorplan and the margin loss stays open
       (``signoff/pending``).
     - Run r30.
   * - 53
     - Worked through the changed floorplan: the integer free list's head,
       window and tail registers follow the shadow copies of the record's
       head fields to x = 10 to 25 um, west of slot 0, while its push
       staging stays beside the history macros, so the history output,
       the staged tags, the tags to slot 5 and the rename enable each cross
       the block in one cycle; store1's integer head fields cross slot
       columns 0 to 2 on a restore; 6.48 um lie between slot 2's fence and
       the macro's pin edge; and a channel shared by the integer free-list
       macro and store0 is 86% full with its hold buffers.
     - high
     - The pop registers were bounded next to each macro and the row moved
       one grid step east (trials D and E). Bounded, the registers stayed
       by their macros, but the tags and map entries then crossed the block
       to the far slot columns, so the move was not taken.
     - Run r30.
   * - 54
     - The global route of a placement near r29's converges only when the
       router gives up the clock trunk rule: with the rule, r29's floorplan
       with the new margins ended its first route with 70 overflow, 66 of
       it on M7; without it, the same route reached 0 in 14 rounds. On r29
       the router dropped the rule on ``clock_control_trunk_0_net``
       (GRT-0273); the routed net still keeps its double spacing (96 nm to
       its nearest neighbour against 64 nm).
     - medium
     - Open. On release run r31 the first route reached 0 overflow with the
       rule kept, and the second route after the repair ended with 69, 66 of
       it on M7, where both clock port nets share one routing column over
       31 um from the north pins down to their root cells. Moving the pins
       off an M7 strap did not part them (114 overflow, 69 on M7). Setting
       the ``ctl_clk`` trunk cells a routing column or more apart from their
       twins, or routing the trunk nets first, is the next step. Runs r32
       and r33 ended the second route with 106 and 103 (72 and 69 on M7).
       Run r34 reached 0 in both routes, but its only change from r33 is
       16 scan-in delay cells at the clock tree, so the cause stands.
       Trial t36a took the rule off the two port nets alone on run r35's
       clock tree: the second route went from 66 overflow to 0, and the
       repaired estimate from +17.7 to +40.3 ps. The port nets have kept
       the default rule since commit ``f0c071b``, and run r36 reached 0 in
       both routes. On run r37's placement, with the port nets already
       free of the rule, the second route still ended with 76 (74 on M7),
       and 75 with three spare clusters removed (trial t37a). With the rule
       on M6 alone it reached 0 without those clusters (trial t37b) and 79
       with them (trial t37c), so the rule is not the whole cause. The
       guides in r37's database locate the M7 overflow: 87 vertical M7
       edges in global-route columns whose every track lies under a strap,
       all on tile and branch clock nets with a driver or load pin in such
       a column, most of them at the slot fence edges. Those nets route on
       M6 and M7 alone, and the router's two-dimensional pass counts M3 and
       M5 in the column too. The same route in a fresh session gave the same
       76 (trial t38a); with M5 open to the clock nets it gave 0, but the
       vertical clock wire moved to M5 and ``ctl_clk`` 11.4 ps later (trial
       t38b). Since commit ``093bb6a`` the clock-tree and global-route
       stages move the tree cells clear of the strap columns (design
       specification, section 8.4). On run r38, at r37's placement, 215 of
       752 tree cells were moved and 10 stayed, and the second route ended
       with 11 overflow, 7 of it on M7 on three branch nets. Moving the ten
       into a neighbouring row is the next step.
     - Runs r29, r30, r31 to r38, trials t36a, t37a to t37c, t38a and
       t38b; ``make strap-guides``.
   * - 55
     - ``ctl_clk`` arrives 14.5 ps (SS), 12.2 ps (TT) and 11.2 ps (FF)
       before the ``core_clk`` mean on r29, against the 10 ps budget. Each
       ``ctl_clk`` trunk cell drives one load where its ``core_clk`` twin
       drives two, so the ``ctl_clk`` tile input runs 13.4 ps ahead of its
       twin; below the tile, its drivers are already 7.4 ps slower than the
       ``core_clk`` ones.
     - low
     - A joint search over the tile, branch and leaf cells, leaf
       clusters of 6 to 24 registers and the branch position found nothing
       later than r29's choice within the slew limit, and weaker trunk
       twins split the corners (+14.2 ps at SS, -14.9 ps at FF). The
       clock-tree stage now logs both misses. Every crossing path keeps
       large slack. Release 1.1 (run r34) has the registers 33.4 ps (SS),
       27.6 ps (TT) and 24.3 ps (FF) early. One more BUFx24 at the
       ``ctl_clk`` root slows the trunk alike at both corners, where weaker
       trunk cells split them; run r35 (commit ``3c74650``) brought the
       registers to 6.9, 5.7 and 4.9 ps early, within the budget, but its
       block failed the margin loss after 66 global-route overflow. With
       the clock port nets also off the trunk rule (commit ``f0c071b``),
       run r36 reached 0 overflow in both routes and sign-off read the
       registers 4.2 ps (SS), 4.5 ps (TT) and 4.7 ps (FF) late, within the
       budget, with every own check passing. Closed in release 1.2.
     - Runs r29, r31, r34, r35 and r36.
   * - 56
     - The block holds no spare cell, so a functional fix after tape-out
       would need every mask.
     - medium
     - Clusters of twelve cells (NAND2, NOR2, inverter, buffer, AOI21,
       OAI21, OA22 as a multiplexer, scan flop, clock gate) and a tie cell,
       1% of the design cells, within 25 um of every register, fixed and
       dont_touch (design specification, section 8.5). No sign-off check
       objects to them. Placed at the registers' nearest open positions,
       13 of r31's 45 clusters stood within 5.4 um of a macro, and that
       block's global route read -27.5 ps against r29's +46.9 ps. Kept
       4.32 um clear of the macros (commit ``50d81f7``), the clusters left
       the global-route stage at +35.6 ps and the routed block at +44.3 ps
       with no marker, but their worst reach rose to 53.6 um.
     - Runs r31 and its trial.
   * - 57
     - The setup margins break the specification's own rule: by the 90th
       percentile of r29's losses they would be 70 ps for placement (80 in
       use), 30 ps for the clock tree (40) and 40 ps for global route (10,
       set at run r08).
     - medium
     - Set to 70, 30 and 40 ps (design specification, section 10.4), and
       the losses measured again on the release run.
     - Run r31.
   * - 58
     - The detailed route of r29 took 6,462 s over 30 rounds, against the
       hour that closure aimed at, with the placer's congestion estimate
       red over the whole centre.
     - low
     - A figure to report. On r31 the detailed route took 5,489 s over 33
       rounds and left one marker, and the store row's cut line carried
       89.2% of its tracks at global route (r29: 86.0%). With the clusters
       clear of the macros the route took 4,277 s to 0 markers. The marker
       that r31's ECO kept is removed by a clean-up stage (commit
       ``ec1d04b``), which routed 83 nets near it again in 1,794 s.
     - Runs r29 and r31.
   * - 59
     - The hold repair gives every delay cell of a block one master. On the
       routed block of the trial with the spare clusters clear of the macros
       (commit ``50d81f7``, equal to run r32's) 581 of 1,617 delay cells
       were HB4xp67 (RVT, 50.6 ps at FF, 106.5 ps at SS), and store0's
       write-data pins, whose hold at FF needed a few ps, lost up to
       109.7 ps of setup slack from the clock tree to the routed block
       (run r32: 5 endpoints over 60 ps, the most 106.2 ps).
     - medium
     - After each repair every new delay cell takes the master that leaves
       its pin the most setup slack while the pin keeps the hold margin
       (commit ``7c58291``, design specification, section 10.5). On run r33
       the most that any of the 1,000 worst endpoints lost was 33.5 ps.
     - Runs r32 and r33.
   * - 60
     - Kept 4.32 um clear of the macro keep-outs, the spare clusters leave
       the registers in the store channel and the band north of the store
       row past the 25 um reach of the design specification (section 8.5):
       on the placement of runs r32 to r35 the worst reach is 53.6 um, 95%
       of the registers lie within 27.1 um, and 355 of 5,907 registers and
       clock gates lie past 25 um (205 in the integer map, 99 in the
       integer free list, 45 in the vector map, 6 in the egress logic).
     - low
     - Open. The clearance stays, since r31's clusters in the pin channels
       cost its global route 74 ps against r29. A probe on the same
       placement (not in the repository) found every register within
       17.5 um of an open position 2.16 um clear of the keep-outs, and
       162 registers with no open position within 25 um at 4.32 um. Run
       r37 (commit ``0ca04e2``) took the point 2.16 um clear for a
       register with none within 23 um at 4.32 um, chose the clusters
       farthest-first among the registers and added clusters until every
       register lay within 23 um: 54 clusters (1.19%), three of them in
       the store pin channels, and a worst reach of 23.6 um at placement.
       Its first global route read -13.9 ps against r36's +33.2 ps on the
       same floorplan, and the run was stopped. Without the three clusters
       the first route read +21.3 ps (trial t37a), but a change of the
       trunk rule alone moved it to -7.9 ps without them (trial t37b) and
       to -33.7 ps with them (trial t37c), so the loss is not pinned on the
       clusters; the rule was reverted. Run r37's overflow was then found on
       clock nets with pins under M7 straps (row 54), and the rule is back
       in the flow since commit ``78d0cdb``. Run r38 placed the same 54
       clusters, every register within 23.6 um, and routed with 0 markers,
       but its sign-off failed on one slew pin that its ECO left, so no
       signed-off block has the rule yet.
     - ``make spare-reach`` on runs r32 and r34; runs r37 and r38, trials
       t37a to t37c.
   * - 61
     - Run r33's sign-off failed hold on ``scan_in[15]`` to
       ``g_ingress[0].slot_q[8]_reg/SI``, -6.9 ps at FF and -4.3 ps at SS,
       in both modes. The path holds only the port buffer: the flow repairs
       every scan input to the 5 ps scan margin, which rests on a
       neighbouring register's clock, while this path starts from an input
       delay at the mean clock arrival and ends at a register clocked
       21.7 ps after it.
     - high
     - The scan inputs that the ``scan_in`` ports feed are repaired at the
       full hold margin of 20 ps, in a pass of their own (commit
       ``cb87610``, design specification, section 10.5). On run r34 the
       clock tree found 16 such pins under 20 ps and added 10 delay cells,
       and sign-off read +5.0 ps of hold at FF in both modes.
     - Runs r33 and r34.

2 What held
===========

The cases worked through also confirmed much of the architecture. The field widths, the
intra-bundle overrides and the one-cycle visibility of map writes were consistent, and so
were the free-list capacity under head rollback, six pops and six pushes per cycle, the
dispatch skid of two bundles, the single store port against a restore and back-to-back
redirects. The five-cycle redirect budget held for the cases then worked, and row 13 adds
the one that did not. On the physical side the outline near 310 um by 78 um, the pin
counts against the M4 and M5 pitch, the macro orientation, the port budgets against
register placement and the redirect address path all held. No fault was shown in the IR
drop target or in the two clock trees.
