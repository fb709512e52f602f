.. ==========================================================================
.. interface.rst  Ports, registers and port-visible behaviour
.. ==========================================================================

=====================================
Larkspur-REN interface specification
=====================================

1 Conventions
=============

Larkspur-REN renames one bundle of up to six operations per ``core_clk``
cycle. Every port is sampled or driven on the rising edge of its clock.
Cycle *n* is the interval between rising edge *n* and rising edge *n+1*
of ``core_clk``. An input that is high in cycle *n* is sampled at edge
*n+1*. A transfer on a valid/ready pair happens in a cycle in which both
are high.

The two classes of register are integer (class 0) and vector (class 1).
Each class has 32 logical registers and 384 physical tags (0 to 383), so
a tag is 9 bits wide.

2 Ports
=======

2.1 Port list
-------------

The ports of ``larkspur_ren`` are listed in the next table. Directions
are seen from the block.

=====================  =====  ======  ========  ================================================
Port                   Dir    Width   Clock     Function
=====================  =====  ======  ========  ================================================
``core_clk``           in     1       ---       core clock, 800 MHz
``core_rst``           in     1       core      synchronous reset of the core domain, active high
``ctl_clk``            in     1       ---       control clock, 400 MHz, rising edges aligned
``ctl_rst``            in     1       control   synchronous reset of the control domain
``dec_valid``          in     1       core      decode offers a bundle
``dec_ready``          out    1       core      the block takes the bundle
``dec_bundle``         in     192     core      six decoded slots (section 3.1)
``dsp_valid``          out    1       core      a renamed bundle is presented
``dsp_ready``          in     1       core      dispatch can take bundles (section 4.2)
``dsp_bundle``         out    348     core      six renamed slots and a checkpoint (section 3.2)
``ret_valid``          in     1       core      the oldest outstanding bundle retired
``rdr_valid``          in     1       core      redirect to a checkpoint
``rdr_ckpt``           in     6       core      checkpoint of the redirect
``brs_valid``          in     1       core      a branch resolved correctly
``brs_ckpt``           in     6       core      checkpoint of the resolved branch
``axi_awvalid``        in     1       control   write address valid
``axi_awready``        out    1       control   write address ready
``axi_awaddr``         in     12      control   write byte address
``axi_wvalid``         in     1       control   write data valid
``axi_wready``         out    1       control   write data ready
``axi_wdata``          in     32      control   write data
``axi_wstrb``          in     4       control   write byte strobes
``axi_bvalid``         out    1       control   write response valid
``axi_bready``         in     1       control   write response ready
``axi_bresp``          out    2       control   write response, always OKAY (0)
``axi_arvalid``        in     1       control   read address valid
``axi_arready``        out    1       control   read address ready
``axi_araddr``         in     12      control   read byte address
``axi_rvalid``         out    1       control   read data valid
``axi_rready``         in     1       control   read data ready
``axi_rdata``          out    32      control   read data
``axi_rresp``          out    2       control   read response, always OKAY (0)
``scan_en``            in     1       scan      scan shift enable
``scan_in``            in     16      scan      scan chain inputs
``scan_out``           out    16      scan      scan chain outputs
=====================  =====  ======  ========  ================================================

In functional operation ``scan_en`` is low and every ``scan_out`` is low.
The RTL drives ``scan_out`` low. The chains are stitched to ``scan_in`` and
``scan_out`` after placement, and each chain's last flop reaches its
``scan_out`` through an AND gate with ``scan_en``.

3 Bundle formats
================

3.1 Decode bundle
-----------------

Slot *i* of ``dec_bundle`` occupies bits ``32*i+31`` to ``32*i``. Slot 0
is the oldest operation of the bundle. The fields of a slot are given in
the next table.

=======  ==================  ==========================================================
Bits     Field               Meaning
=======  ==================  ==========================================================
4:0      ``dst``             destination logical register
5        ``dst_valid``       the operation writes ``dst``
10:6     ``src0``            source 0 logical register
11       ``src0_valid``      source 0 is read
16:12    ``src1``            source 1 logical register
17       ``src1_valid``      source 1 is read
22:18    ``src2``            source 2 logical register
23       ``src2_valid``      source 2 is read
24       ``class``           0 integer, 1 vector; sources and destination are of this class
25       ``branch``          the operation is a branch and takes a checkpoint
26       ``slot_valid``      the slot holds an operation
31:27    ``info``            operation information, passed to dispatch unchanged
=======  ==================  ==========================================================

A slot with ``slot_valid`` low is empty, and all its other bits are
ignored. Decode sets ``branch`` in at most one valid slot of a bundle. If
more are set, the lowest-numbered valid slot with ``branch`` set is the
branch of the bundle, and the others are treated as plain operations.

3.2 Dispatch bundle
-------------------

Slot *i* of ``dsp_bundle`` occupies bits ``57*i+56`` to ``57*i``. Bits
347 to 342 carry the checkpoint number of the bundle's branch. The fields
of a renamed slot are given in the next table.

=======  ==================  ==========================================================
Bits     Field               Meaning
=======  ==================  ==========================================================
8:0      ``dst_tag``         new tag of the destination
9        ``dst_valid``       copy of the decode field
18:10    ``old_tag``         tag that ``dst`` was mapped to before this operation
27:19    ``src0_tag``        tag of source 0
28       ``src0_valid``      copy of the decode field
37:29    ``src1_tag``        tag of source 1
38       ``src1_valid``      copy of the decode field
47:39    ``src2_tag``        tag of source 2
48       ``src2_valid``      copy of the decode field
49       ``class``           copy of the decode field
50       ``branch``          this slot is the branch of the bundle
51       ``slot_valid``      copy of the decode field
56:52    ``info``            copy of the decode field
=======  ==================  ==========================================================

An empty slot is presented as 57 zero bits, and the whole of
``dsp_bundle`` is zero in every cycle in which ``dsp_valid`` is low. A source tag is zero when its
valid bit is low, and ``dst_tag`` and ``old_tag`` are zero when
``dst_valid`` is low. The checkpoint field is zero when the bundle has no
branch.

4 Rename behaviour
==================

4.1 Rename of one bundle
------------------------

The slots of a bundle are renamed in order, slot 0 first, each against
the map of its own class as the older slots of the same bundle have left
it:

1. Each valid source reads the current tag of its register. A source
   whose register is the destination of an older valid slot of the same
   class in the same bundle takes the new tag of the youngest such slot.
2. A valid destination takes ``old_tag`` from the map in the same way.
3. A valid destination takes the next tag from the free list of its class
   (section 4.4), and the map of its class is updated.

The map updates of a bundle are seen by the next bundle. After
``core_rst`` every map entry *r* holds tag *r*, and the free list of each
class holds tags 32 to 383 in increasing order.

A bundle that has a branch takes a checkpoint (section 5). A bundle with
no valid slot is still renamed, presented at dispatch and retired, and it
takes a history row like any other bundle.

4.2 Flow control at decode and dispatch
---------------------------------------

A bundle is transferred from decode when ``dec_valid`` and ``dec_ready``
are high in the same cycle. ``dec_ready`` is driven from flip-flops
only. The block holds one bundle in its ingress register, and renames it
in a cycle in which all of the following hold:

* ``dsp_ready`` was high in the previous cycle,
* the free list of each class can give the tags that the bundle needs,
* the bundle has no branch, or the next checkpoint number is free,
* fewer than 128 history rows are in use (section 6),
* no reset, free-list initialization or restore is in progress.

``dec_ready`` is high when the ingress register is empty or its bundle
is renamed in the same cycle, and never while a reset or the free-list
initialization is in progress. A renamed bundle is presented on
``dsp_bundle`` with ``dsp_valid`` high for exactly one cycle, the cycle
after its rename. Dispatch must take every bundle presented. When
``dsp_ready`` is low in cycle *c*, bundles can still be presented in
cycles *c* and *c+1*, and none is presented from cycle *c+2* until
``dsp_ready`` has been high for a cycle again.

4.3 Throughput
--------------

With ``dec_valid`` and ``dsp_ready`` held high, tags, checkpoints and
history rows available, and no redirect, one bundle of six operations is
renamed in every cycle.

4.4 Free lists
--------------

Each class has one free list, a circular list of 384 positions with a
head (next pop) and a tail (next push). Tags are popped in slot order
from the head. Tags are pushed at the tail in retire order, and within a
retired bundle in slot order. A redirect moves the head back to the
position stored in its checkpoint, so the tags popped by discarded
operations are popped again, in the same order, by the new path. The tag
sequence seen at dispatch is therefore fixed by the sequence of renames,
retires and redirects, and not by their timing.

Retire reads the history row of one retired bundle per cycle, in retire
order, from cycle *n+2* when its ``ret_valid`` is high in cycle *n*. It
reads none in cycle *t+2* of a redirect (section 5.2) whose checkpoint
is read from the store. A tag pushed by a retire whose row is read in cycle *r* can be
popped from cycle *r+3*. It can be popped from *r+4* when its position
lies in a later row than the first position that the same retire pushes
in that class. Up to cycle *t+5* of a redirect, a bundle can also wait
while the free list reads back the rows at its restored head. A bundle
waits in the ingress register while the free list of a class cannot
give it the tags that it needs. These are the only rules that depend on
timing, and they can only delay a rename.

5 Checkpoints, redirects and resolves
=====================================

5.1 Allocation
--------------

There are 64 checkpoints, numbered 0 to 63 and allocated in increasing
order modulo 64. The first branch after ``core_rst`` takes checkpoint 0.
A bundle with a branch is renamed only when the next number is free,
even if other checkpoints are free. A checkpoint holds both maps as they
stand after the writes of every slot up to and including the branch,
both free-list heads at the same point and the bundle's history row and
branch slot. It is live from the cycle in which its bundle is presented
at dispatch until it is freed.

A checkpoint is freed by a resolve (``brs_valid``) naming it, by a
redirect naming it or an older checkpoint, or when the bundle that holds
its branch retires. A retire frees nothing when the number of its branch
has been freed and allocated again since.

5.2 Redirect
------------

When ``rdr_valid`` is high in cycle *t* and checkpoint ``rdr_ckpt`` is
live, the block restores that checkpoint:

* both maps, both free-list heads and the history position return to the
  checkpoint,
* the checkpoint and every checkpoint allocated after it are freed, and
  the next branch takes the number ``rdr_ckpt``,
* the operations of the branch's bundle after the branch slot are
  discarded, so their old tags are never returned at retire,
* every bundle that was transferred at decode in cycle *t* or earlier and
  is not presented at dispatch before cycle *t+1* is discarded.
  ``dsp_valid`` is low in cycle *t+1*,
* the first bundle of the new path is the first one transferred at decode
  in cycle *t+1* or later.

Decode may withdraw or change an offered bundle in the cycle in which it
raises ``rdr_valid`` and in later cycles, without a transfer.
``dec_ready`` is high in cycle *t+1*, and a bundle transferred then waits
in the ingress register until the restore ends.

The redirect latency is counted from edge *t+1*, which samples
``rdr_valid``, to the edge that begins the cycle in which the first
new-path bundle is renamed. It is at most 5 cycles, so that bundle is
presented at dispatch in cycle *t+7* at the latest, provided that it was
offered from cycle *t+1*, ``dsp_ready`` was high, fewer than 128 history
rows are in use once the restore has given back the discarded rows, and
the restored free lists can give it its tags.

A checkpoint is held in a shadow copy when fewer than ``SHADOWS``
checkpoints have been allocated after it, counting those allocated and
later freed. A checkpoint taken by a bundle that is discarded in the
cycle of its rename (section 5.2) counts as allocated too, also for the
redirect that discards it, although its number is given out again. Older live checkpoints are read from the store.

A redirect that names a checkpoint that is not live is ignored, apart
from setting ``ERROR.RDR_NOT_LIVE``. A restore is in progress in cycles
*t+1* and *t+2*, and also in *t+3* when the checkpoint is read from the
store. A later redirect sampled while a restore is in progress is
accepted when its checkpoint is still live, and replaces it.

5.3 Resolve
-----------

When ``brs_valid`` is high and checkpoint ``brs_ckpt`` is live, that
checkpoint is freed. A resolve naming a checkpoint that is not live is
ignored, apart from setting ``ERROR.BRS_NOT_LIVE``.

5.4 Events in the same cycle
----------------------------

Liveness is judged against the state at the start of the cycle. The
outcomes of events that meet in one cycle are given in the next table.

==============================================  ================================================================
Events in one cycle                             Outcome
==============================================  ================================================================
redirect and resolve of one checkpoint          the redirect is carried out; the resolve has no further effect
redirect to K, resolve of a younger checkpoint  the redirect is carried out; the younger one is freed by it
redirect to K, resolve of an older checkpoint   both are carried out
redirect to K, retire of K's own bundle         both are carried out; the retire returns only the old tags of
                                                slots up to and including the branch
redirect to K, retire of an older bundle        both are carried out
retire with nothing outstanding                 ignored, and ``ERROR.RET_EMPTY`` is set
retire of a bundle whose checkpoint is live     the retire frees the checkpoint
redirect or resolve during core reset           ignored
==============================================  ================================================================

6 Retire and history
====================

Each renamed bundle takes one of 128 history rows when it is renamed, and
is outstanding from the cycle in which it is presented at dispatch until
it retires. A discarded bundle gives its row back by the end of the restore.
``ret_valid`` high for one cycle retires the oldest outstanding bundle. Its valid slots'
old tags are pushed to the free lists of their classes, in slot order. A
retire in or after the cycle of a redirect that trims the bundle returns
only the old tags of the slots up to and including the branch.

7 Clocks and resets
===================

7.1 Clocks
----------

``core_clk`` runs at 800 MHz. ``ctl_clk`` runs at 400 MHz, is divided by
two from the core clock outside the block, and its rising edges coincide
with every other rising edge of ``core_clk``. The two are synchronous and
all paths between them are timed. In scan shift mode both ports carry the
100 MHz scan clock.

7.2 Resets
----------

Both resets are active high and synchronous, and each is registered at
its port before it reaches its domain. The registered ``core_rst`` is
high at edge *n+1* when edge *n* samples ``core_rst`` high. The effects
and minimum lengths of the resets are given in the next table.

=============  ==============  ===============================================================================
Reset          Minimum length  Effect
=============  ==============  ===============================================================================
``core_rst``   2 core cycles   maps to reset values, free lists re-initialized, all checkpoints freed, no
                               bundle outstanding, ingress and egress empty, counters and ``ERROR`` cleared
``ctl_rst``    2 ctl cycles    ``CONTROL`` to reset values, AXI slave idle, pending AXI responses dropped
=============  ==============  ===============================================================================

The minimum length of ``core_rst`` makes its registered copy span a
rising edge of ``ctl_clk``, so the core-domain registers read through
the AXI slave hold their reset values at an edge of the control clock.
Two cycles of ``ctl_rst`` clear the AXI slave and the ``CONTROL``
register and leave one control cycle of margin for a reset that rises
in the middle of a write. The rename state is not touched by
``ctl_rst``, and the control registers are not touched by ``core_rst``.
While the registered ``ctl_rst`` is high, the core domain takes
``CONTROL`` at its reset value.

After power-up both resets must be applied, with ``ctl_rst`` sampled high
at an edge of ``ctl_clk`` no later than the last edge that samples
``core_rst`` high. The counters are defined only once both have ended.

No port accepts a transfer while the logic behind it is in reset:

* ``dec_ready`` is low from the cycle after the edge that samples
  ``core_rst`` high until the free-list initialization ends, at most 80
  cycles after the last edge that samples ``core_rst`` high.
  ``STATUS.INIT_DONE`` is high from the cycle in which ``dec_ready``
  rises at the end of the initialization.
* ``dsp_valid`` is low during the same interval.
* ``ret_valid``, ``rdr_valid`` and ``brs_valid`` are ignored in the same
  interval.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the
  registered ``ctl_rst`` is high. A write or read response that is
  pending when ``ctl_rst`` is sampled high is dropped, and
  ``axi_bvalid`` and ``axi_rvalid`` are low from that edge on. A write
  that completes at the edge that samples ``ctl_rst`` high has no
  effect on ``CONTROL``, ``ERROR`` or the counters. The logic behind
  the AXI slave is the control domain, so ``core_rst`` alone does not
  stop the slave. A read that completes at an edge at which the
  registered ``core_rst`` is high returns zero for ``STATUS``,
  ``FREE_TAGS``, ``ERROR`` and the counters, and a write to ``ERROR``
  that completes while it is high has no effect.

8 Registers
===========

8.1 Access
----------

The registers are reached through the AXI4-Lite slave on ``ctl_clk``.
Addresses are byte addresses of 32-bit words, and bits 1:0 are ignored.
Write address and write data are taken independently, each in a cycle in
which its valid and ready are high. The write takes effect at the edge
that completes the later of the two transfers, and ``axi_bvalid`` is high
from the next cycle until ``axi_bready`` is seen high. A read takes the
register value at the edge that completes the address transfer, and
``axi_rvalid`` is high from the next cycle until ``axi_rready`` is seen
high. ``axi_rdata`` is zero while ``axi_rvalid`` is low. No new address is taken on a channel while its response is
pending. Unused addresses read as zero and ignore writes. Every response
is OKAY.

A write and a read of one register that complete at the same edge: the
read returns the value from before the write.

The counters and ``ERROR`` see the ports through a pipeline of a few
core cycles. A read that completes at edge *E* includes every event
sampled at the ports at or before core edge *E-6* and none sampled
after *E*. Whether an event sampled between the two is included is
free. A presentation, a waiting cycle or core cycle *n* counts as an
event sampled at edge *n+1*. A counter read as it counts therefore returns a value between
those two bounds.

8.2 Register map
----------------

The registers are listed in the next table. RO is read-only, RW is
read-write and W1C is cleared by writing one.

=========  ====================  ======  ==============================================================
Address    Name                  Access  Contents
=========  ====================  ======  ==============================================================
0x000      ``ID``                RO      [31:16] 0x4C52, [15:8] version 1, [7:0] ``SHADOWS``
0x004      ``CONTROL``           RW      [0] ``COUNT_ENABLE`` (reset 1), [1] ``COUNT_CLEAR`` (reads 0)
0x008      ``STATUS``            RO      [0] ``INIT_DONE``, [1] ``RESTORE``, [14:8] live checkpoints,
                                         [23:16] outstanding bundles
0x00C      ``FREE_TAGS``         RO      [8:0] integer tags in the free list, [24:16] vector tags
0x010      ``ERROR``             W1C     [0] ``RDR_NOT_LIVE``, [1] ``BRS_NOT_LIVE``, [2] ``RET_EMPTY``
0x020      ``CYCLES``            RO      core cycles
0x024      ``BUNDLES``           RO      bundles presented at dispatch
0x028      ``OPS``               RO      valid slots presented at dispatch
0x02C      ``STALL_DISPATCH``    RO      waiting cycles with ``dsp_ready`` low in the previous cycle
0x030      ``STALL_INT_TAGS``    RO      waiting cycles short of integer tags
0x034      ``STALL_VEC_TAGS``    RO      waiting cycles short of vector tags
0x038      ``STALL_CHECKPOINT``  RO      waiting cycles with a branch and the next checkpoint live
0x03C      ``STALL_HISTORY``     RO      waiting cycles with all 128 history rows in use
0x040      ``STALL_RESTORE``     RO      waiting cycles during a restore
0x044      ``REDIRECTS``         RO      accepted redirects, replaced ones included
0x048      ``STORE_RESTORES``    RO      accepted redirects whose checkpoint is read from the store
0x04C      ``RETIRES``           RO      retires carried out
=========  ====================  ======  ==============================================================

Byte 0 of a write is applied only when ``axi_wstrb[0]`` is high; the other
bytes of the writable registers hold no bits.

A waiting cycle is a core cycle in which the ingress register holds a
bundle that is not renamed. The cycle in which an accepted redirect
empties the ingress register is not a waiting cycle. Each stall counter counts the waiting cycles
in which its condition holds, so a cycle can count in several of them.
A waiting cycle is short of tags of a class when the free list of that
class cannot give the bundle its tags (section 4.4). Up to cycle *t+5*
of a redirect either outcome is allowed.

The status fields ``FREE_TAGS``, live checkpoints and outstanding bundles
are exact when no event has happened for 8 core cycles. A read that
completes at edge *E* shows ``INIT_DONE`` and ``RESTORE`` as they stood
in core cycle *E-2*. ``RESTORE`` is high while a restore is in progress
(section 5.2).

The counters are 32 bits wide, count only while ``COUNT_ENABLE`` is high
and wrap at 2\ :sup:`32`. Writing ``COUNT_CLEAR`` as one at edge *W*
clears every counter. Events sampled at the ports at or before *W* are
not counted, events sampled at or after core edge *W+6* are, and
whether those in between count is free. The same window applies to the
restart of counting at the last edge *W* at which the registered
``core_rst`` is high. A change of ``COUNT_ENABLE`` written at *W*, and
its return to one at the edge *W* that samples ``ctl_rst`` high, applies
to every event sampled at or after *W+6* and to none sampled before
*W*. Whether it applies to those in between is free. A write of one to an ``ERROR``
bit at edge *W* clears the events sampled at or before *W*. An event
sampled at or after core edge *W+6* leaves the bit set, and for one in
between either outcome is allowed.

9 Memories
==========

The read-during-write outcome of each macro is given in the next table.
All macros are clocked by ``core_clk`` and read synchronously, with the
data valid in the cycle after the read.

======================  =====  ============================================================
Macro                   Ports  Read and write of one row in the same cycle
======================  =====  ============================================================
``fakeregfile_64x64``   1R1W   the read returns the data from before the write
``fakeregfile_128x64``  1R1W   the read returns the data from before the write
``fakeram7_64x256``     1RW    one access per cycle; a write leaves the read data unchanged
======================  =====  ============================================================

Bits of a 1R1W row are written only where ``wmask_in`` is high.
