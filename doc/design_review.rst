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
a review of the changes made while the RTL was built. The fixes are carried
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
       and by store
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
