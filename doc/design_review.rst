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
Rows 12 and 13 come from a second reading of the architecture. The fixes are carried
in the Larkspur-REN design specification and the Larkspur-REN interface specification,
cited below by section.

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
     - bench: free list drained below six tags, branch taken, list refilled by retire,
       redirect to the branch by shadow and by store, no tag live twice
   * - 2
     - The pop window kept its copy of a row that the tail wrote later. With the list
       empty in mid-row, four pushes reached only the macro, and the next pops took the
       stale window entries.
     - high
     - A push to a row that the window holds is written into the window too, and a
       pushed tag is free only once a pop can see it (design specification, section 3).
     - bench: empty free list, pushes into the head row and pops in the following
       cycles, no duplicate tag
   * - 3
     - ``dec_ready`` did not include the registered ``dsp_ready``. With dispatch stalled
       and the ingress register full, decode overwrote the waiting bundle.
     - high
     - ``dec_ready`` is the rename enable term, which includes the registered
       ``dsp_ready`` (interface specification, section 4.2).
     - bench: ``dsp_ready`` low for one cycle and for many while decode streams, every
       bundle counted
   * - 4
     - The history row was written from the egress register, which held no logical
       destinations.
     - medium
     - The egress register keeps the six logical destinations beside the port bits
       (design specification, section 2).
     - bench: history contents checked against the reference model through the old
       tags returned at retire
   * - 5
     - The checkpoint of a mispredicted branch was never freed, so after 64 redirects
       every branch bundle waited for ever.
     - high
     - A redirect frees ``rdr_ckpt`` and every younger checkpoint, and allocation
       restarts at ``rdr_ckpt`` (interface specification, section 5.2).
     - bench: long run of redirects with no resolves, no checkpoint stall while fewer
       than 64 are live
   * - 6
     - The trim of the branch's history row raced with retire. A retire of that row in
       the redirect cycle returned the old tag of a discarded operation, which was then
       both mapped and free.
     - high
     - The trimmed row and slot are held in a register that masks a retire read of
       that row, and retire reads wait until a store restore has given the history
       position (design specification, section 5.4).
     - bench: ``rdr_valid`` with ``ret_valid`` for the branch's bundle in the same
       cycle and one and two cycles later, by shadow and by store
   * - 7
     - A ready output computed from flip-flops was high at the edge at which its reset
       took effect, so a transfer was accepted and lost.
     - medium
     - Each reset is registered at its port, and every ready output of its domain is
       low while that register is high (interface specification, section 7.2).
     - bench: each reset asserted with ``dec_valid`` and AXI requests held high, alone
       and together
   * - 8
     - The store data (1,436 bits) and the map broadcast crossed slot columns 0 to 2
       and needed about 107% of the horizontal tracks there.
     - high
     - The store macros sit in the centre under the maps, so the store data crosses no
       slot column (design specification, section 8).
     - run: global route at the first placement, overflow and congestion map
   * - 9
     - Six slot columns of 24 um filled the centre and left no width for the maps and
       shadows, which need about 2,900 um² at 70% density.
     - medium
     - Slot columns of about 19 um, with the map block above the store macros (design
       specification, sections 8.1 and 9.1).
     - run: placement, utilization and density map of the map block
   * - 10
     - The map-loop margin was added up wrongly, giving 400 ps where the architecture's
       own figures gave 200 ps, and the tag wires were left out.
     - medium
     - A budget for each path, with 230 ps of clock and flip-flop overhead and wires of
       125 um (design specification, section 9.3).
     - run: placed timing at SS with scan, clock gates, OCV and uncertainty, by path
       group
   * - 11
     - The cell estimate left out about 5,500 hold buffers at the macro inputs, the
       repeaters on the map broadcast and the full width of each shadow copy.
     - medium
     - A new estimate of about 50,500 placed cells with four shadow copies (design
       specification, section 9.5).
     - run: cell counts at the first synthesis and at placement
   * - 12
     - No rule said which bundles at the decode and dispatch ports a redirect kills. A
       wrong-path bundle renamed in the redirect cycle was presented at dispatch with
       no history row, and a wrong-path bundle stalled at decode was renamed on the
       restored map.
     - high
     - ``dsp_valid`` is masked with the registered accepted redirect, the ingress
       register is emptied, decode may withdraw a stalled bundle, and the first
       new-path bundle is defined (interface specification, section 5.2).
     - bench: redirect with a bundle in rename and with a stalled bundle at decode,
       ``dsp_valid`` low in the cycle after the sampling edge, first new-path bundle
       checked
   * - 13
     - A store restore to a checkpoint that held no free head tags, with the next
       bundle needing six tags at a mid-row head, took six cycles with the optional
       register on the store output.
     - medium
     - The first free-list read is addressed from the store output directly, and the
       optional register is allowed only on the map data (design specification,
       section 5.3).
     - bench: store restore to a checkpoint with no free head tags and a mid-row head,
       next bundle needing six tags, renamed within 5 cycles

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
