.. ==========================================================================
.. specification.rst  Block design, floorplan and budgets
.. ==========================================================================

==================================
Larkspur-REN design specification
==================================

1 Design
========

Larkspur-REN is the integer and vector register rename and checkpoint unit of a server
core. Each core has one, so the server part carries 96. In every cycle of the 800 MHz
core clock the block renames one bundle of up to six operations from decode and presents
it to dispatch. The map table of each class is held in flip-flops, new tags come from one
free list per class, and each bundle leaves one row in the rename history, from which
retire returns the old tags. A bundle with a branch takes a checkpoint, and a redirect
restores one. The youngest checkpoints are kept in shadow copies beside the maps, and
older ones are read back from the checkpoint store.

The block is hardened flat in ASAP7 as one level, ``larkspur_ren``, with about 52,000
cells and eight SRAM macros. The number of shadow copies per map entry is the parameter
``SHADOWS``, which is accepted from 2 to 6 and set to 4 (section 9.5). The ports, bundle
formats, rename rules and registers are given in the Larkspur-REN interface
specification.

2 Pipeline
==========

2.1 Rename
----------

A bundle passes through three core cycles, named I, R and O. The work of each cycle is
given in the next table.

=====  ==============================================================================
Cycle  Work
=====  ==============================================================================
I      decode transfers the bundle, and the ingress register at the north edge takes it
       together with the fields decoded from it
R      map reads, intra-bundle check, tag pops, map writes, checkpoint snapshot into a
       shadow copy, history row taken, egress register at the south edge written
O      bundle presented at dispatch, history row written from the egress register,
       checkpoint store row written from the new shadow copy
=====  ==============================================================================

The decode work that needs only the bundle itself is done in cycle I, ahead of the
ingress register, to keep it out of cycle R. The ingress register holds the fields
in the next table beside the six decode slots.

==============================================  =====  ===================================
Field                                           Bits   Used by
==============================================  =====  ===================================
Destination of each slot, one-hot over 32       192    map write decode
Pop offset of each slot within its class,       36     tag selection from the pop window
one-hot over 6
Pops per class, one-hot over 0 to 6             14     free-list availability, head advance
Pops up to and including the branch, per        14     checkpoint head and head tags
class, one-hot over 0 to 6
Slot at or before the branch, per slot          6      map snapshot
Bundle has a branch, branch slot                4      checkpoint allocation and record
==============================================  =====  ===================================

The branch bit of every slot other than the effective branch (the lowest valid slot with
its branch bit set) is cleared before the register, so the dispatch bundle carries the
effective branch only.

The map loop closes in one cycle. The map writes of a bundle in its cycle R are read by
the next bundle in its own cycle R. Within a bundle, a source or old destination that
names the destination of an older slot takes that slot's new tag from the intra-bundle
check instead of the map. The read and write paths run in parallel, and section 9.3
budgets each of them. The egress register also keeps the logical destination of each
slot (30 bits that are not on the port), because the history row is written from it in
cycle O.

``dec_ready`` and the rename enable are gated by a register of their own, ``active``,
which section 7 describes. ``dsp_valid`` is the egress valid bit with the accepted
redirect masked out (``dsp_valid = egress_valid & ~redirect_accepted``), so a bundle
renamed in the port cycle of an accepted redirect is never presented.

2.2 East inputs
---------------

``ret_valid``, ``rdr_ckpt``, ``brs_valid`` and ``brs_ckpt`` are registered at the port,
and their effects are applied from those registers in the next cycle. Only two results
are computed from these ports ahead of their registers. The first is the liveness test
of a redirect. Its result is registered as the accepted redirect, which masks
``dsp_valid`` in the next cycle and invalidates the shadow copy of a branch renamed in
the redirect cycle (section 5.1). The second is the
three error flags, which go straight into ``ERROR`` because a clear of ``ERROR`` removes
exactly the events of the core cycle in which its write completes.

The checkpoint state therefore runs one cycle behind the port. In each cycle it applies
the events registered in the cycle before. The liveness test sees the state of the port
cycle through a bypass that applies the previous cycle's registered events to the
registered liveness.

2.3 Retire
----------

Retire is a pipeline of four cycles. The next table counts cycle 0 from the edge that
samples ``ret_valid``.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
0      registered ``ret_valid`` accepted, retire pointer advanced, history row freed
1      history row read at the read pointer
2      old tags of the valid slots sorted by class into the push staging registers
3      free-list SRAM write of the tail row merged with the staged tags
4      pushed tags counted as available, so a rename in this cycle can pop them
=====  ==========================================================================

A history row is freed when its retire is accepted in cycle 0, so a bundle renamed in
that cycle can take it. The row is read in cycle 1, in the same cycle as that bundle's
history write, and the history macro returns the data from before the write.

3 Units
=======

3.1 Modules
-----------

The design is built from the modules in the next table. Each module is one file, and
SRAMs and clock gates are instantiated only in their wrappers.

==========================  ===============================================================
Module                      Function
==========================  ===============================================================
``larkspur_ren``            top, port registers, ingress decode, stall and ready logic
``ren_pkg``                 shared widths, field positions and record layout
``ren_map`` (2)             32 x 9 map, ``SHADOWS`` shadow copies, snapshot and restore
                            selection
``ren_map_read`` (6)        one slot's eight 32:1 read ports and class select
``ren_dependency``          intra-bundle source and old-destination override
``ren_free_list`` (2)       pop window, push staging, pointers, SRAM initialization
``ren_checkpoint``          allocation, liveness, shadow numbers, store port, restore
                            sequence
``ren_history``             history row write, trim, retire read, old-tag return
``ren_control``             AXI4-Lite slave, configuration, status and counters
``ren_sram_1r1w_64x64``     free-list macro wrapper
``ren_sram_1r1w_128x64``    history macro wrapper
``ren_sram_1rw_64x256``     checkpoint store macro wrapper
``ren_clock_gate``          clock gate wrapper
==========================  ===============================================================

Each slot reads three sources and the old destination from both maps in its own
``ren_map_read`` and then selects by class. The 48 read ports of 9 bits therefore sit in
the slot columns, and each map broadcasts its 288 bits along the block.

3.2 Free lists
--------------

Each free list is a ring of 384 positions, held as 64 SRAM rows of six tags. Position
*p* lies in row *p* / 6 and column *p* mod 6. The head is a row and a one-hot column, and
the tail a row and a column.

The pop window has three rows. Rows W0 (the head row) and W1 (the row after it) are held
in flip-flops with a valid bit for each column, and the SRAM output is the third row. It
joins W0 or W1 at the next edge when it holds one of their rows, and it also feeds the
checkpoint head tags. A rename takes its tags from the view of W0 and W1 aligned to the
head, each slot at its offset within its class. The free list makes one SRAM read in
every cycle, of the first row of the next cycle's window (head, head+1 or head+2) that is
not complete. Columns behind the head count as complete.

Every SRAM write is also merged into the window row that it hits, in the same cycle. A
read of a row written in the same cycle returns the old data, so the previous cycle's
write is merged into the read data before that data joins the window.

Each free list receives up to six tags of its class from a retire, and its staging
register holds them for one cycle. A tail-row buffer holds the tags of the tail row. In
each cycle with staged tags, the tail row merged with the staged tags is written to the
SRAM, so there is at most one write per cycle. Tags that overflow into the next row stay
in the buffer and are written in the next cycle, whether or not more tags arrive. A tag
counts as free only once it has been written.

The rename test reads six registered flags, at least one to at least six tags
available. Each flag is set when the head-aligned view of the next cycle holds that many
valid tags and the free count is at least as large. The bundle's one-hot pop count
selects the flag.

3.3 Status and counters
-----------------------

``FREE_TAGS`` counts the tags already written to the SRAM, so a tag in the retire
pipeline or the tail-row buffer is not yet counted. The cycle in which an accepted
redirect is registered (cycle 0 of section 5.3) is not a waiting cycle, because the
ingress register is emptied in it.

4 Memories
==========

4.1 Macros
----------

The eight macros are listed in the next table. The sizes are those of the kit's LEF
views, and each macro has all its pins on one edge, on M4.

========================  ========================  =====  ============  ============================
Use                       Macro                     Count  Size (um)     Row
========================  ========================  =====  ============  ============================
Free list, one per class  ``fakeregfile_64x64``     2      8.36 x 28.0   six 9-bit tags, 54 of 64 bits
Rename history            ``fakeregfile_128x64``    3      8.36 x 33.6   one bundle, 150 of 192 bits
Checkpoint store          ``fakeram7_64x256``       3      33.25 x 46.8  one record, 719 of 768 bits
========================  ========================  =====  ============  ============================

Every macro is clocked by ``core_clk`` and reads synchronously. The outcome of a read and
a write of one row in the same cycle is given in the Larkspur-REN interface
specification, section 9. Unused bits of a 1R1W row are driven as zero with a write mask
of zero, so they are never written.

The kit has only a typical Liberty view of these macros, so every timing, power and IR
figure that rests on them is an estimate, and timing applies a 10% derate to them. The
kit's simulation models have the wrong ports or are empty, so the project keeps
behavioural models written from the LEF pins.

4.2 Free-list and history rows
------------------------------

Column *c* of a free-list row holds its tag in bits 9\ *c*\ +8 to 9\ *c*. A history row
holds one 25-bit slot entry per slot, two to each macro row. History macro *m* holds
slot 2\ *m* in bits 24:0 and slot 2\ *m*\ +1 in bits 49:25, and the fields of an entry
are given in the next table.

=====  ==========================================
Bits   Field
=====  ==========================================
8:0    new tag
17:9   old tag
22:18  logical destination
23     class
24     valid (the slot writes a destination)
=====  ==========================================

4.3 Checkpoint record
---------------------

A checkpoint record holds the fields in the next table. It is padded to 768 bits in the
store, and store macro *m* holds bits 256\ *m*\ +255 to 256\ *m*.

=======  ===================================================================
Bits     Field
=======  ===================================================================
287:0    integer map, entry *r* in bits 9\ *r*\ +8 to 9\ *r*
290:288  integer free-list head column (0 to 5)
296:291  integer free-list head row
350:297  integer head tags, six of 9 bits, the tag at the head in 305:297
353:351  integer head tag count (0 to 6)
707:354  vector map, head, head tags and count, in the integer layout
715:708  history position of the branch's bundle (7-bit row and a lap bit)
718:716  branch slot
767:719  zero
=======  ===================================================================

A shadow copy holds the whole record in flip-flops. The integer map's copies carry the
history position and the branch slot beside their own part.

5 Checkpoints and restore
=========================

5.1 Allocation and shadow copies
--------------------------------

A bundle with a branch takes the next checkpoint number in cycle R. Its snapshot is the
map after the writes of every slot up to and including the branch, because the branch
itself survives its own misprediction. The snapshot goes into the next shadow copy in
rotation. A redirect does not wind the rotation back, which gives the shadow rule of the
interface specification, section 5.2. When a number is allocated again, an older shadow
copy of it is dropped.

A branch renamed in the port cycle of a redirect that is accepted writes its shadow
copy, because the liveness test of the redirect is too late for the copies' clock-gate
enables (design review, row 14). In the next cycle the registered accepted redirect
invalidates that copy, and its number is handed back. The rotation is not wound back,
and the copy that it overwrote is lost, so such a branch counts as allocated for the shadow rule, and a redirect to the
older checkpoint restores from the store.

The record keeps up to six tags from the free-list head after the branch, so that the
first bundle after a restore can rename before the free-list macro has been read again.
The tags are taken from W0, W1 and the SRAM output. Only tags that are written and free
when the checkpoint is taken are kept, and the count says how many. A bundle that needs
more tags than the count waits for the refill read.

A resolve frees its checkpoint. A retire frees the checkpoint of its bundle's branch
only if that number has not been allocated again since, which the block tells from the
count of outstanding branch bundles. A redirect frees ``rdr_ckpt`` and every number
allocated after it. When ``rdr_ckpt`` equals the next number and all 64 are live, the
redirect frees all 64.

5.2 Checkpoint store
--------------------

The store holds one record per checkpoint number, in the same row of all three store
macros. The row is written in cycle O of the branch's bundle, from the new shadow copy.
The store has a single port. It is read at ``rdr_ckpt`` in cycle 0 of every accepted
redirect, shadow hits included. A store write that is due in that cycle belongs to a
branch renamed in the redirect's port cycle, which is discarded, so the write is
dropped.

5.3 Restore sequence
--------------------

Cycle 0 of a restore begins at the edge that samples ``rdr_valid`` (edge *t+1* in the
interface specification, section 5.2). In cycle 0 the accepted redirect is registered,
``dsp_valid`` is low, the ingress register is emptied, the store is read and no bundle
is renamed. The sequence then differs between a shadow hit and a store restore, as the
next table shows.

=====  ==========================================  ================================================
Cycle  Shadow hit                                  Store restore
=====  ==========================================  ================================================
1      maps, free-list heads, head tags and        free-list heads and head tags loaded from the
       history position loaded from the shadow     store output, first free-list read addressed
       copy, first free-list read addressed from   from it, store read again at the same row
       the restored head
2      first bundle can be renamed, history row    maps and history position loaded from the
       trimmed                                     second store read
3                                                  first bundle can be renamed, history row
                                                   trimmed
=====  ==========================================  ================================================

The free lists are restored first, and their first read address is driven from the
store output itself, so that a bundle that needs two free-list rows still renames in
cycle 4. A later accepted redirect replaces a restore that is still in progress, as
the interface specification, section 5.2, gives it.

The cycle in which the first new-path bundle is renamed is the redirect latency. The
latencies measured in simulation are given in the next table. All are within the limit
of 5 cycles.

=================================================  ==========  =============
First new-path bundle                              Shadow hit  Store restore
=================================================  ==========  =============
Covered by the head tags                           2           3
One free-list row to read                          3           3
No head tags, six tags, head in mid-row (two rows  4           4
to read)
=================================================  ==========  =============

The tags popped by discarded operations become free again because the heads move back,
and no push is made for them.

5.4 History trim and retire during a restore
--------------------------------------------

The branch's history row is trimmed to the slots up to and including the branch by a
masked write to its valid bits, so that retire returns no old tag of a discarded
operation. The trim is written in the cycle after the history position loads, before
the first new-path bundle is presented, so the history write port is free for it.

A retire of the branch's own bundle can meet the trim. The trimmed row and slot are
therefore held in a register, and a retire read of that row is masked with it until a
new bundle writes the row. Until a restore has loaded the history position, every
outstanding bundle is the branch's bundle or older than it, so a bundle is outstanding
exactly while the branch's bundle has not retired. A retire in that time is accepted
against a flag that records whether the branch's bundle has retired. In cycle 1 of a
store restore the retire read waits, so that the held row and slot are in place when its
data returns. The outcomes at the ports are given in the interface specification,
section 5.4.

6 Clocks, modes and scan
========================

The block has the three clocks in the next table. The SDC clock names are fixed, because
the sign-off limits use them.

============  =====  ===========================  =======  ================================================
SDC clock     Mode   Port                         Period   Domain
============  =====  ===========================  =======  ================================================
``core_clk``  func   ``core_clk``                 1.25 ns  rename, maps, free lists, store, history, counters
``ctl_clk``   func   ``ctl_clk``                  2.5 ns   AXI4-Lite slave and ``CONTROL``
``scan_clk``  shift  ``core_clk``, ``ctl_clk``    10 ns    every scan flip-flop
============  =====  ===========================  =======  ================================================

``ctl_clk`` is divided by two from the core clock in the chip clock unit, with its rising
edges aligned to those of ``core_clk``. No clock is asynchronous, so paths between the
two domains are timed as synchronous paths of one core period, and no synchronizer is
used. Setup is signed off at SS (0.63 V, 100 C) and hold at every corner, with an
uncertainty of 35 ps for setup and 8 ps for hold on every clock and 5% OCV.

In ``func`` mode ``scan_en`` is low. In ``shift`` mode the chip clock unit drives the
10 ns scan clock on both clock ports and ``scan_en`` is high. Scan is full, and the
chains are stitched after placement into the 16 chains of ``scan_in`` and ``scan_out``.
The netlist with four shadow copies holds 5,801 flip-flops, so a chain holds 362 or 363
flip-flops and a load takes about 3.6 us.
Clock gates are ``ICGx2`` or larger, with their test enable driven by ``scan_en``.

7 Resets
========

Both resets are active high and synchronous. Each is registered at its port, and its
domain is reset from that register. The port rules are given in the interface
specification, section 7.2.

``core_rst`` resets the core domain over two edges. The maps return to their
reset values, every checkpoint and history row is freed, the ingress, egress and retire
pipelines are emptied, any restore is abandoned, and the counters and ``ERROR`` are
cleared. The macro contents are not reset. When the registered reset falls, each free
list writes all 64 of its rows, one per cycle, so that positions 0 to 351 hold tags 32
to 383 and the rest hold zero. The tail starts at position 352, with tags 380 to 383 in
the tail-row buffer. The free list then fills its window, and ``dec_ready`` rises 66
cycles after the last edge that samples ``core_rst`` high (measured in simulation). No
history or store row is read before it has been written again, so their old contents do
no harm. The control registers keep their values, and a pending AXI response is still
given.

The register ``active`` is loaded from the ``core_rst`` port itself and from the
initialization flags of the free lists, so ``dec_ready`` and the rename enable are low
from the cycle after the edge that samples ``core_rst`` high. The egress valid bit is not
loaded at that edge either, so a bundle renamed in the cycle that ends with it is never
presented. Both keep the fanout of the registered reset away from the decode and
dispatch ports.

``ctl_rst`` alone resets ``CONTROL``, idles the AXI4-Lite slave and drops any pending
response. Rename, retire and restore carry on, and the counters keep counting as
``COUNT_ENABLE`` returns to one.

The minimum length of ``core_rst`` is two core cycles, for two reasons. The restore
select of the free lists (``restore_free``) has no reset, and a restore that is under
way at the first reset edge can still load the free lists' window rows at that edge.
The second edge clears the state that they feed, and with a one-cycle reset in the
middle of a shadow restore the testbench sees wrong destination tags. The registered
copy must also be high across a rising edge of ``ctl_clk``, so that a read through the
AXI slave sees the core-domain registers at their reset values at an edge of its own
clock. The minimum length of
``ctl_rst`` is two control cycles. Its registered copy clears the control domain at one
edge of ``ctl_clk``, so the second cycle is held in hand.

8 Floorplan and clocking
========================

8.1 Outline and regions
-----------------------

The die is a 4:1 rectangle with decode on the north edge and dispatch on the south edge.
Section 9.1 derives its size, and the outline is fixed at RTL freeze from the measured
area. The floorplan follows the data flow from north to south and keeps the checkpoint
store under the maps, so that the 1,436 store data bits never cross a slot column. The
block is divided along its length into the five regions in the next table, with the
widths of the released core (section 9.1).

==========  ==========  ==========================================================================
Region      Width (um)  Contents
==========  ==========  ==========================================================================
West        20.6        AXI4-Lite slave, configuration and counters
West slots  59.6        slots 0 to 2, about 20 um each
Centre      157.2       store and free-list macros on the south side, and above them the maps,
                        shadows, checkpoint control and pop windows
East slots  42.3        slots 3 to 5, about 14 um each
East        41.1        history macros, retire, redirect and resolve registers
==========  ==========  ==========================================================================

Each slot's map read ports and bypass logic are fenced in a full-height strip in the
middle of the slot's own column. The fence holds the cells that only that slot's output
registers fan in from, found by tracing back from those registers, and it is sized for
the cells at 45% density (about 2,000 to 2,400 cells and 8.6 to 10.8 um for each slot).
Left free, the placer packed all 48 read ports beside the maps in the strip above the
store macros, and that strip overflowed global routing by 19,225 (design review, row 15).
At 60% density the fences of slots 4 and 5 were the busiest cut lines of the block on M2
(run r16). The maps and their shadow copies are not fenced. Held in the strip above the
store macros, they need 86% of it, and placement diverged with 25% more wire (run r16).

8.2 Macro placement
-------------------

The three store macros stand in a row along the south side of the centre, and the two
free-list macros stand side by side east of them, also on the south edge. Every pin edge faces the logic
that the macro serves, with room for about five hold buffers on every macro input. The
first store faces west, towards the integer map copies that read and write it, and the
second faces west into the channel between the first two. The third store is mirrored
and faces east into the channel before the integer free-list macro. Both free-list
macros are mirrored and face east, the integer one into an 8.64 um channel before the
vector one, and the vector one towards the east slot region, so that each faces its own
free-list logic. Stacked in one column 56 um high, they left M2 and M4 open over only the
north 21 um of the core there, and the global route of run r21 overflowed on M6 and M7 at
the column's edge. Side by side they are 28 um high, and the store row, with 30 um of
open M2 and M4 above its 46.8 um macros, is the narrowest cut line of the centre
(design review, rows 41 and 42). The plan had the first two stores
face one channel and the free-list column face the third store, but with six shadow
copies the map block does not fit above the stores, and the global route of run r04
showed the store and free-list data buses crossing the backs of those macros on M6, the
only horizontal layer over them (design review, row 15, and run r05).
The three history macros are placed in the east region with their pins facing west.

The integer free-list macro was also tried at the west end of the store row, beside
the integer map that its tags are written into, facing west or east, and with the pop
registers of each free list bounded next to their macro (run r30). Left free, the
integer free list's head, window and tail registers followed the shadow copies of the
record's head fields to the block's west edge; bounded, they stayed beside the macro,
but the tags and map entries then crossed the whole block to the far slot columns.
At the same margins every variant placed with 6 to 13 ps less slack than this
floorplan, and the best ended its global-route stage at -95.3 ps with 401 endpoints
losing more than 60 ps at the global-route estimate, against +26.2 ps and 12 here. The free lists therefore stay east of the
stores (design review, rows 52 and 53).

8.3 Pins, clocks and power
--------------------------

Decode pins lie over their own slot column on the north edge and dispatch pins over
their own slot column on the south edge, in slot order from west to east, on M5. Retire,
redirect and resolve pins are on the east edge, and the AXI4-Lite, scan and ``ctl_rst``
pins on the west edge, all on M4. The decode and dispatch buses (about 540 bits) run
straight north to south in the slot columns, where there is no macro, and any signal can
still cross a macro on M5 to M7.

Both clocks and ``core_rst`` enter at the centre of the north edge, above the maps,
with ``dec_valid`` and ``dec_ready``. The five pins stand between two M7 power straps,
since each clock port net carries the trunk rule and drops to its root cell on M7.
Paths between the two clock domains see the skew between their trees, so the trees are
balanced to one insertion delay. Clock trees use no SLVT cell and no drive-1 cell, and
delay cells are used only for hold repair.

The power grid uses rails on M1 and M2, straps on M5 and M6, and straps on M7, M8 and M9,
with the supply pins on M9. Signals are routed on M2 to M7 only. The technology set-up
script writes these layer and cell lists from the kit at build time.

Global route holds back 30% of the tracks of M2 and M3, 10% of M4 to M6 and 5% of M7.
The reserve on M2 and M3 leaves the detailed router room for access to the M1 cell pins
and for its vias to the rails. M5 to M7 hold no pin, and the global router already counts
their straps. M4 holds only the macro pins, at their edges. With 15% held back on every layer the block overflowed, and with 30%
on M2 and M3 alone the demand moved up and overflowed M4 and M6 (run r16).

8.4 Clock trees
---------------

Both clock trees are built by the block's own script from the floorplan, with every
object found by query. Each register clock pin lies the same number of cells below its
clock port, and each cell of a level is sized for one slew, so that the levels have
about equal delays. The core_clk tree has the levels in the next table. The counts and
cells are those of the clock-tree stage of the release run r29 (core 320.76 x
76.95 um).

=====  =============  =================================================  ======  ================
Level  Name           Position                                           Count   Cells
=====  =============  =================================================  ======  ================
0      port net       north centre down to the middle of the core        1       port driver
1      trunk root     centre of the core                                 1       BUFx24
2      repeater       halfway along each segment longer than 50 um       2       BUFx24
3      trunk          middle of each half of the core                    2       BUFx24
4      trunk          middle of each quarter                             4       BUFx24
5      column         middle of each eighth, at half height              8       BUFx24
6      tile           centre of the tile's branch drivers                16      BUFx2 to BUFx24
7      branch         centre of up to 8 leaf drivers                     110     BUFx3 to BUFx24
8      leaf           centre of up to 16 or 24 registers                 602     see below
=====  =============  =================================================  ======  ================

The trunk is binary along the long axis at half the core's height, so every node of a
level lies the same distance from its parent. The number of columns is the power of two
nearest to the core width over 40 um, and each column is cut into an upper and a lower
tile. Trunk nets of levels 1 to 5 carry the rule ``clock_trunk``, twice the minimum spacing at the minimum width on
M6 and M7 (their width table allows no width between 0.032 and 0.16 um), and every clock net above the leaf level is routed on
M6 and M7. The two port nets (level 0), which share one routing column between two M7
straps from the north pins down to the middle of the core, keep the default rule: with
the rule, the global route's second route overflowed there (design review, row 54).

Since M7 is the only vertical layer of those nets, a tree cell with a clock pin in a
global-route column whose every M7 track lies under a strap leaves its net no room for
its vertical run. The slot fence edges fall under M7 straps, and legalization puts a
tree cell that lands in a fence at its edge. After the hold repair the clock-tree
stage therefore moves every trunk, tile, branch and leaf driver and every clock gate
copy with a clock pin within 0.6 um of an M7 strap sideways, by whole sites, into free
sites outside the fences, and legalizes again, for up to three rounds. The global-route
stage does the same after its repair. On run r38 215 of the 752 tree cells were moved
and 10 stayed: four wide clock gates in the 4.32 um gap between slot fences 3 and 4,
and six gate copies of the map shadow copies in the north band, which legalization put
back. The second global route of r38 left 7 vertical M7 edges under straps, on three
branch nets, one of which drives a gate copy that stayed, where run r37's left 87 on
ten tile and branch nets.

A leaf driver is one of three kinds. A clock gate drives its own registers, one copy of
the gate for each cluster of at most 16 of them within 32 um of width plus height,
placed at the cluster's centre. Until run r21 the gate clusters were those of the leaf
buffers, up to 24 registers within 50 um; on r18's routed block the vector map's copies
of 22 registers then reached 100.1 ps at SS at their registers, and the ECO stage had to
split nine leaves. Each copy shares the enable and test enable of the gate, and each
group of up to eight copies takes them through a buffer of its own (300 BUFx4f on r29).
The registers of the free core_clk root are driven by leaf buffers of up to 24
registers, and each SRAM macro has a leaf buffer at its clock pin, so that the macros
are clocked at the registers' level. The leaf drivers of run r29 are shown in the next
table.

=================================  ======  ==================================
Leaf driver                        Count   Cells
=================================  ======  ==================================
clock gate or copy of a gate       557     ICGx2 to ICGx8DC (106 gates)
buffer of free registers           37      BUFx2, BUFx4f, BUFx6f, BUFx12f
buffer at a macro's clock pin      8       BUFx12f (store), BUFx16f (others)
=================================  ======  ==================================

Every tile, branch and leaf driver takes the weakest cell whose slew at its loads stays
within 45 ps at SS, which is about 30 ps at the typical corner, against the sign-off
limit of 60 ps. Gate copies are held to 38 ps at SS, since on r18's routed block gate
copies of 2 to 16 registers reached up to 1.21 times their estimated slew. Buffers are
taken only from BUFx2, x3, x4f, x6f, x12f, x16f and x24, whose delays agree at equal
output slew. A macro's leaf that arrives late against the register mean takes the
stronger buffer that brings it nearest the mean within the slew limit, which moved the
store macros from +13.5 to +23.9 ps to +4.8 to +15.1 ps at SS (run r23). All clock
cells are LVT and come from the technology's clock cell list or are clock gates of
drive 2 and up.

ctl_clk follows the core_clk path to the tile of its 48 registers, with one BUFx24
beside each core_clk trunk cell of that path and one more beside the first, at its
root, and has its own tile, branch and two leaf drivers. Its tile buffer is sized to the arrival of its core_clk twin, and its branch
and leaf drivers so that its registers' mean arrival equals that of the core_clk
registers, taken halfway between SS and FF.
Each ctl_clk trunk cell drives one load where its core_clk twin drives two, so the
ctl_clk tile input runs about 13 ps ahead of its twin, and below the tile its drivers
are already 7.4 ps slower than the core_clk ones at SS (r29 placement). No size of the
tile, branch or leaf drivers, leaf cluster of 6 to 24 registers or branch position
brings the ctl_clk mean later within the 60 ps slew limit, and weaker trunk cells
split the corners (+14.2 ps at SS against -14.9 ps at FF; on r34's clock tree, each
trunk cell sized to its twin's load arrival gave +5.7 and -11.5 ps). The root cell, of
the trunk's own master, slows the trunk alike at every corner. The clock-tree stage
logs the ctl_clk mean against the core_clk mean at SS and FF.

Without the root cell, on release run r34, the routed ``ctl_clk`` mean was 33.4 ps
(SS), 27.6 ps (TT) and 24.3 ps (FF) before the ``core_clk`` mean, and the routed spread
of all ``core_clk`` registers was 44.9 ps at SS, with the trunk at 15.4 ps and the tile
stage at 17.4 ps (Larkspur-REN integration notes, section 2; run r34 record). With it,
on run r35 (commit ``3c74650``) the routed ``ctl_clk`` mean was 6.9 ps (SS), 5.7 ps
(TT) and 4.9 ps (FF) early, and on run r36 (commit ``f0c071b``, release 1.2), with the
port nets also off the trunk rule, 4.2 ps (SS), 4.5 ps (TT) and 4.7 ps (FF) late, within
the budget at every corner. On r36 the routed spread of all ``core_clk`` registers is
37.3 ps at SS (30.6 ps at TT, 26.7 ps at FF), with the trunk at 6.8 ps, the tile stage
at 17.6 ps, the branch stage at 13.6 ps and the leaf stage at 12.5 ps, and 25.8 ps at
the clock tree (run r36 record, section 4). The tables below keep release 1.0's
figures.

The insertion delays of run r29 are given in the next table, as the mean register
arrival. The clock-tree figures use placement parasitics, and the routed figures are
sign-off's, on the finished block's extraction with one corner at a time. The macro
clock arrivals rest on the typical-only SRAM models and are estimates.

==================  =========  =========  =========
Clock               SS (ps)    TT (ps)    FF (ps)
==================  =========  =========  =========
core_clk, tree      308.6      not read   189.3
ctl_clk, tree       297.2      not read   177.8
core_clk, routed    287.4      216.4      176.7
ctl_clk, routed     272.9      204.2      165.5
==================  =========  =========  =========

The skew budget at SS and the figures of run r29 are given in the next table. Each
part is the spread of that part of the arrival across the 5,753 core_clk registers,
from the 2nd to the 98th percentile, and the totals are the spread of the whole
arrival and the worst port register against the mean. The tree column uses the
clock-tree stage's database with placement parasitics, and the routed column the
finished block with its extraction, both measured by ``scripts/clock_levels.tcl``
(``make clock-levels``).

===================================  ==========  ===============  ===============
Part                                 Budget      Tree, r29 (ps)   Routed, r29 (ps)
===================================  ==========  ===============  ===============
Trunk, to the tile inputs            10          8.9              12.2
Tile stage                           10          12.7             20.7
Branch stage                         15          8.7              12.6
Leaf stage                           15          14.4             13.3
All core_clk registers               50          29.2             37.1
Port registers from the mean         62.5        not measured     20.6
ctl_clk mean from core_clk mean      10          -11.3            -14.5
===================================  ==========  ===============  ===============

The routed spread of all core_clk registers is 31.2 ps at TT and 28.6 ps at FF, and
sign-off's own clock skew figure at SS is 53.4 ps. The tile stage exceeds its part of
the budget by 2.7 ps at the tree and 10.7 ps routed, and the routed trunk exceeds its
part by 2.2 ps. The whole spread stays within 50 ps. The ctl_clk mean arrives 14.5 ps
(SS), 12.2 ps (TT) and 11.2 ps (FF) before the core_clk mean on the routed block, against the budget of 10 ps. Port skew and every
crossing path pass with it, and the miss is listed as open. Routed nets of the leaf
and branch levels run partly on M2 and M3, whose resistance is above the M5 figure
used before routing.

8.5 Spare cells
---------------

Spare cells are placed for metal-only changes after tape-out. The placement stage adds
them to the legalized block, ahead of the scan enable tree and timing repair, in
clusters of the mix in the next table and one TIELOx1 each. Each master is the
netlist's most used one of its function, in its most used flavour, and no spare is
SLVT.

=========  =====================  ======  ==========================================
Kind       Cell                   Count   Use
=========  =====================  ======  ==========================================
nand2      NAND2x1_ASAP7_75t_R    2       logic
nor2       NOR2x1_ASAP7_75t_R     2       logic
inv        INVx1_ASAP7_75t_R      2       logic, select of a multiplexer
buf        BUFx2_ASAP7_75t_L      1       repeater
aoi21      AOI21x1_ASAP7_75t_R    1       logic
oai21      OAI21x1_ASAP7_75t_R    1       logic
mux        OA22x2_ASAP7_75t_R     1       2:1 multiplexer, as the map read ports
flop       SDFHx1_ASAP7_75t_L     1       register
gate       ICGx2_ASAP7_75t_L      1       clock gate
=========  =====================  ======  ==========================================

The number of clusters is at least 1% of the design cells at placement (taps, fill and
macros left out) over the 12 cells of a cluster, rounded. Clusters are placed outside
every fence, and at least 4.32 um (two rows) clear of every macro keep-out. Each
register and clock gate is first taken to its nearest open row position at that
clearance. Where that position lies more than 23 um away (the 25 um reach less 2 um
for legalization and later repair), the nearest position 2.16 um clear of the keep-outs
is taken instead, if it is nearer. The clusters then go farthest-first among the
registers' positions, so that they spread evenly over the area that holds registers,
and past the 1% share clusters are added in the same way while a register that its
own position would bring within 23 um lies farther from every cluster. The slot fences
hold combinational logic only, and any of their cells lies within half a fence width
(at most 5.4 um) of a cluster at the fence's edge. Every register and clock gate must
lie within 25 um (width plus height) of a cluster's centre.

Every input of a cluster is on the net ``spare_NN_low`` of its own tie cell, and every
output is open, so each cell is static: the clock gate holds GCLK low and the flop never
loads. The cells are named ``spare_NN_KIND_K`` and the tie cell ``spare_NN_tie``. They
are FIRM and dont_touch, and so are their tie nets, so that no later legalization,
repair, clock-tree step or fill moves, sizes or removes them. A metal-only change must
clear dont_touch on a cell and its net before it connects them. The flop is left off
the scan chains and the clock gate off the clock trees. The placement stage lists every
spare with its master and place in ``reports/3_place_spares.txt``, and its cell report
counts the spares apart from the design cells.

On release run r31, with the clusters allowed up to the macro keep-outs, the stage
placed 45 clusters, 540 spare cells (1.01% of the design cells) and 45 tie cells, with
a worst reach of 21.6 um and 95% of the registers within 17.4 um. 13 of the clusters
stood within 5.4 um of a macro, in its pin channel or in the band north of the store
row, and the block's global route read -27.5 ps on its first route against +46.9 ps on
r29, and ended its second route with 69 overflow. The clusters have therefore been kept
4.32 um clear of every macro keep-out since commit ``9c7aa8d``. On release run r34
the stage placed 46 clusters, 552 spare cells (1.01%) and 46 tie cells, and no sign-off
check objected to them, but the reach rule above is missed: 355 of the 5,907 registers
and clock gates lie past 25 um, the worst 53.6 um, and 95% lie within 27.1 um
(``scripts/spare_reach.tcl``, ``make spare-reach``). Most of them are in the integer map
and free list at the store channel, where no open position keeps the clearance (design
review, row 60). With the rule above, runs r37 and r38 placed 54 clusters, 648 spare
cells (1.19% of the design cells) and 54 tie cells, 8 clusters past the share, with 176
registers taken to a position 2.16 um clear. Three clusters stand in the store pin
channels, and every register and clock gate lies within 23.6 um of a cluster, 95% of
them within 18.4 um (``reports/3_place_spares.txt``). Run r37 was stopped at its global
route for 76 overflow on M7, which lay on clock nets with pins under M7 straps (section
8.4) and not at the clusters (run r37 record).

9 Sizes and margins
===================

The figures in this section are plan estimates, derived from the LEF views and the
plan's cell counts in section 9.5. The measured cell counts of section 9.5 and the
figures of the run records replace them.

9.1 Area and outline
--------------------

The frozen netlist has 6,855 um² of cells, scan flops included, and 5,979 um² of macros
(2 x 234 + 3 x 281 + 3 x 1,556), 12,835 um² in all. At the starting utilization of 52% the
core needs 24,680 um². The die, not the core, is the 4:1 rectangle, and the core margin of
2.16 um on each side makes the two differ. The die height h then follows from
(4h - 4.32)(h - 4.32) = 24,680 um², which gives 81.3 um. The core height is rounded down
to 285 rows of 0.27 um and the core width to whole sites, so the outline is as in the next
table (run r16).

=====  ================  ==========  ======
Box    Size (um)         Area (um²)  Ratio
=====  ================  ==========  ======
Die    325.08 x 81.27    26,419      4.000
Core   320.76 x 76.95    24,682      4.168
=====  ================  ==========  ======

Cells and macros fill 52.0% of the core.

The five regions of section 8.1 are scaled to the 320.76 um core, and the second
free-list macro widens the centre to the east, taken from the east slot region: west
20.6 um, west slots 59.6 um, centre 157.2 um, east slots 42.3 um and east 41.1 um (run
r22). The store channel is 10.8 um wide and both free-list channels 8.64 um. Above the 46.8 um stores the centre has about
3,960 um² for the map block. The maps and their shadow copies take 2,762 um² of cells,
which needs 3,946 um² at 70% density, so part of the integer copies lies in the west slot
region (run r16).

9.2 Pins and tracks
-------------------

The pins of each edge are compared with the tracks of its pin layer in the next table.
M4 and M5 both have a 48 nm pitch. On the north and south edges every pin is counted
against the 102 um of the six slot columns alone (59.6 um west and 42.3 um east), which
is the worst case.

=====  ====  =====  ======  ======  ==============
Edge   Pins  Layer  Length  Tracks  Tracks per pin
=====  ====  =====  ======  ======  ==============
North  197   M5     102 um  2,120   10.8
South  350   M5     102 um  2,120   6.1
East   15    M4     77 um   1,603   107
West   140   M4     77 um   1,603   11.5
=====  ====  =====  ======  ======  ==============

The north edge holds the 194 ``dec_`` pins, both clocks and ``core_rst``, and the west
edge holds 106 AXI4-Lite pins, ``ctl_rst`` and 33 scan pins. Across the slot columns the
map broadcast (576 bits), the slot write buses and the tags from the pop windows come to
about 730 horizontal wires, a quarter of the 2,805 tracks of M4 and M6 over the 77 um
height.

9.3 Map-loop timing
-------------------

The map loop at SS is budgeted for each path on its own. Clock uncertainty (35 ps), 5%
OCV (about 50 ps), scan flip-flop clock-to-output (about 110 ps) and setup (about 30 ps)
take about 230 ps of the 1,250 ps, which leaves 1,020 ps for logic and wire. The estimate
of each path is given in the next table. Slots 0 and 5 lie about 125 um from the centre
of the map block.

=============  ==========================================================  ========  =======
Path           Parts                                                       Estimate  In hand
=============  ==========================================================  ========  =======
Read           125 um broadcast, 32:1 multiplexer, class select, override  520 ps    500 ps
Write          destination decode, slot priority, tag selection, 125 um    570 ps    450 ps
               to the map, write and restore multiplexers
Tag to slot 5  pop window selection, 125 um, override, egress register     350 ps    670 ps
Store restore  macro output (240 ps with 10% derate), 50 um, restore       400 ps    620 ps
               multiplexer
=============  ==========================================================  ========  =======

The margin pays for wire detours, the cap of 25% SLVT cells and the 60 ps that routing
may take from any of the 1,000 worst endpoints against its slack after clock tree
synthesis. Each stage of the flow keeps its own setup margin, recorded in the flow
library.

9.4 Port budgets
----------------

A port budget is the external delay set against the clock's mean arrival at the
registers. The time left in the block for each group of ports is given in the next
table, before and after the clock uncertainty, setup (30 ps) or clock-to-output
(110 ps), and 5% OCV.

===========================================  =======  ========  ========  ==============
Ports                                        Clock    Budget    In block  Logic and wire
===========================================  =======  ========  ========  ==============
``dec_`` inputs, ``dsp_ready``               core     450 ps    800 ps    about 700 ps
``dec_ready``, ``dsp_`` outputs              core     500 ps    750 ps    about 570 ps
``ret_``, ``rdr_``, ``brs_``, ``core_rst``   core     625 ps    625 ps    about 530 ps
``ctl_rst``                                  control  1,250 ps  1,250 ps  about 1,120 ps
``axi_`` inputs                              control  1,100 ps  1,400 ps  about 1,270 ps
``axi_`` outputs                             control  1,100 ps  1,400 ps  about 1,190 ps
Every port in ``shift``                      scan     3,000 ps  7,000 ps  about 6,500 ps
===========================================  =======  ========  ========  ==============

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries at
least 3 fF.

9.5 Cell estimate
-----------------

The plan's cell estimate of the placed block with four shadow copies, without fill and
tap cells, is given in the next table.

==========================================  ==========  ======
Unit                                        Flip-flops  Cells
==========================================  ==========  ======
Maps and four shadow copies                 3,450       11,000
Read multiplexers (48 ports of 9 bits)      0           11,000
Intra-bundle check                          0           2,000
Free lists                                  450         4,000
Checkpoint control and store path           100         1,500
History                                     250         1,500
Port registers                              780         1,000
AXI4-Lite, configuration, counters          450         2,000
Hold buffers at about 1,100 macro inputs                5,500
Repeaters on the map broadcast                          3,000
Clock tree and other repair                             8,000
Total                                       5,480       50,500
==========================================  ==========  ======

Each shadow copy holds a whole record of 719 bits, which the plan put at about 1,450
cells. The measured counts are given in the next table, each with the RTL it was made
from. The synthesis counts include the eight macros, and the placed counts leave out
the macros, fill and tap cells.

=======  ===============================  =================  ==============
Copies   RTL                              Synthesis (cells)  Placed (cells)
=======  ===============================  =================  ==============
2        revision before the east fix     44,977             not placed
4        revision before the east fix     48,810             49,392
6        revision before the east fix     50,840             not placed
4        with the east fix                48,872             not placed
6        with the east fix                51,164             52,458 (r03)
4        with the east fix, slot fences   48,820             52,150 (r07)
=======  ===============================  =================  ==============

Each pair of copies adds about 1,460 flip-flops (4,333, 5,801 and 7,257 flip-flops at 2,
4 and 6 copies) and 2,000 to 2,300 cells after synthesis. ``SHADOWS`` was first set to 6,
which brought the placed count nearest the planned 52,000 cells before the clock tree.
Six copies did not fit above the store macros (design review, row 15), and the tree and
its hold cells add several thousand cells more, so ``SHADOWS`` is set to the planned 4.
With four copies and the east fix, synthesis gives 48,820 cells and placement 52,150
(run r07). The sign-off size check holds synthesis to 1.5 times the planned 52,000 cells.

9.6 IR drop
-----------

The static IR drop is limited to 2.5% of the supply on each rail. The block is flat, so
the whole limit is its own, and at the typical corner (0.7 V) it allows 17.5 mV on VDD
and on VSS. The macros draw an estimated 8.7 mW (1.5 mW for each store macro, 1.0 mW for
each history macro and 0.6 mW for each free-list macro), or 12.4 mA. Of this, 5.7 mW lies
in the centre under the maps, where the M7 to M9 straps carry the most current. The power
of the logic is taken from the activity of the sustained workload on the routed netlist.

10 Flow library
===============

The flow library is the Tcl and make flow that builds the block, with its technology
set-up, its cell lists and the RC and margin tables of this section. The technology
set-up is written from the installed kit at build time by ``flow/tech/asap7_setup.tcl``
and only removes or tightens what the kit offers. Each value below gives its source.
Where a value is the kit's own or was set without a measurement, that is said.

10.1 Technology set-up
----------------------

The rules that the set-up and the block's settings impose are given in the next
table.

===============  =============================================================================  ==============================
Rule             Setting                                                                        Source
===============  =============================================================================  ==============================
Signal layers    M2 to M7, with M1 left to the cell pins                                        requirement, tightened on M1
Power layers     M8 and M9 for power only, with the supply pins on M9.                          requirement
Clock routing    clock nets above the leaf level on M6 and M7 (M4 to M7 up to run r17)          block setting (section 8.4)
Clock cells      buffers and inverters of drive 2 and up, LVT or RVT only                       requirement
Clock gates      ``ICGx2`` or larger, placed from the RTL only                                  architecture
Delay cells      ``HB1xp67`` to ``HB4xp67``, barred at every stage but hold repair              requirement
Synthesis cells  LVT and RVT at SS only                                                         set-up, no measured derivation
Repair cells     LVT, RVT and SLVT, with SLVT held to 25% of the cells                          requirement
Corners          SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, each with its own Liberty set  kit
SRAM macros      one typical view, read at every corner after the cells                         kit
Extraction       the kit's one set of rules, at every corner                                    kit
===============  =============================================================================  ==============================

10.2 Cell lists
---------------

The set-up writes the cell lists of the next table. The counts are those of the kit as
installed.

========  =====  ======================================================================
List      Cells  Content
========  =====  ======================================================================
dont-use  271    cells that synthesis and repair never place, by pattern below
clock     60     ``BUF``, ``INV`` and ``CKINVDC`` cells of drive 2 and up, LVT and RVT,
                 and none of the dont-use list
hold      8      ``HB1xp67`` to ``HB4xp67``, LVT and RVT
tie       2      ``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``
========  =====  ======================================================================

The dont-use list is made of the patterns in the next table, each with its reason.
The delay cells match the second pattern but are kept off the list, and every stage
bars them with the list except inside hold repair.

==================  =====  ============================================================
Pattern             Cells  Reason
==================  =====  ============================================================
``*x1p*_ASAP7*``    6      small cells, barred by the kit's platform to ease congestion
``*xp*_ASAP7*``     175    small cells, barred by the kit's platform to ease congestion
``SDF*``            24     scan flip-flops, placed by the scan swap only
``ICG*``            30     clock gates, placed from the RTL only
``DFFHQx4*``        3      flip-flop with no scan twin
``DFFL*``           12     falling-edge flip-flops, not used by the design
``DFFASR*``         3      asynchronous set and reset, not used by the design
``DHL*``, ``DLL*``  18     latches, placed as scan lockups only
==================  =====  ============================================================

The block's own tree takes a narrower set from the clock list, LVT buffers of seven
drives (section 8.4). The tie cells are set at synthesis, and the floorplan stage
gives each tied input its own tie cell.

10.3 Wire RC before routing
---------------------------

Every wire is estimated with the figures of the next table until it is routed. The
global-route estimate uses each layer's figures. Placement, the clock tree and the
ECO stage's new wires use the unrouted signal figures, and unrouted clock wires take
M5's.

===============  ==========  =========  =============  ===============================================================
Layer            R (ohm/um)  C (fF/um)  Kit C (fF/um)  Derivation
===============  ==========  =========  =============  ===============================================================
M1               70.42       1e-10      1e-10          kit, cell pins only
M2               29.96       0.204      0.185          R from extraction of the routed r24 block (kit 46.23),
                                                       -0.0% on run r29. C from extraction of a routed block,
                                                       +2.7% on r29.
M3               31.55       0.189      0.154          R from extraction of the routed r24 block (kit 36.33),
                                                       -0.0% on r29. C from extraction of a routed block,
                                                       +1.9% on r29.
M4               18.13       0.222      0.189          R from extraction of the routed r24 block (kit 20.31),
                                                       +0.0% on r29. C from extraction of a routed block,
                                                       -2.1% on r29.
M5               19.30       0.201      0.172          R from the kit, +1.3% on r29.
                                                       C from extraction of a routed block, -2.7% on r29.
M6               11.86       0.234      0.176          R from the kit, -0.3% on r29.
                                                       C from extraction of a routed block, +1.9% on r29.
M7               12.53       0.193      0.147          R from the kit, -0.0% on r29.
                                                       C from extraction of a routed block, -1.2% on r29.
M8               8.4         none       none           the extraction rules' M8 figure (8.45), since the kit's RC set
                                                       gives none. Power straps only.
M9               8.9         none       none           the extraction rules' M9 figure (8.89), since the kit's RC set
                                                       gives none. Power straps and supply pins only.
unrouted signal  32.32       0.2072     0.1733         R the kit's average, 50% above r29's routed layer mix (21.6).
                                                       C the mean of M2 to M7, 0.9% below r29's routed mean (0.2091).
===============  ==========  =========  =============  ===============================================================

The capacitances of M2 to M7 were raised from the kit's figures to those of an
extraction of a routed Larkspur-REN for run r07, and only a raise is taken. No run
record names the extraction they came from. Each error above is the figure before
routing against extraction of the finished r29 block, the release run, as
``make check-rc`` measures it (Larkspur-REN correlation record, section 2). The
capacitance is within 2.7% and the resistance within 1.3% on every layer, against the
target of 10%.

The resistances of M2, M3 and M4 are those of extraction of the routed r24 block, on
the segments that lie on one layer and hold no via. The kit's figures lie 54.3%,
15.1% and 12.0% above them, and they missed the target on r24. Three earlier attempts
with the extracted figures failed. Run r19 took them (29.97, 31.56 and 18.13 ohm/um)
on the stacked free-list floorplan, and its global route ended with 40 overflow and
its routed block at -70.6 ps. Run r25 routed r24's clock-tree database once with
them, and the global router, which ranks its critical nets by slack, then chose other
nets and read -82.2 ps against -7.1 ps with the kit's figures. Run r27 gave the
router no critical nets, which made the route the same with either table, and its
first route had no overflow and +46.9 ps. The stage's repair and incremental route
then ended at -40.1 ps with 3 overflow. Run r28 repaired on the first route's
parasitics and then routed the whole block again in full, and the stage ended with no
overflow at +35.8 ps. The release run r29 carries both changes and meets the target
on every layer. The extracted figures of r24 equal those of runs r17, r18 and r29
within 0.01 ohm/um.

Each unrouted signal wire is stretched over its Steiner length by the factors of the
next table, which scale its resistance and its capacitance alike.

=========================  =======  ====================================================================
Stage                      Stretch  Derivation
=========================  =======  ====================================================================
placement estimate         1.3      run r17. Timed again with 1.3, the r17 clock tree leaves 1 of the
                                    1,000 worst routed endpoints over 60 ps of loss, against 632 without
                                    a stretch (Larkspur-REN correlation record, section 6). Built with
                                    it, run r29 leaves 8 over 60 ps after the ECO stage, all on the
                                    integer free list's head-to-map paths, and the median endpoint
                                    gains 21.9 ps.
ECO, new and changed nets  1.7      the 579 nets that an ECO added to the r12 block, at 1.7 times
                                    their plain estimate. No run record holds this measurement, and
                                    it was not measured on r29.
=========================  =======  ====================================================================

10.4 Setup margins
------------------

Each stage works to the setup margin of the next table, taken off the 1,250 ps core
period. Synthesis maps to the period less its margin, and placement, the clock tree
and global route repair setup to their margins. Hold repair at the clock tree and at
global route keeps the stage's own setup margin, and hold repair in the ECO stage
keeps none. A margin covers the loss from its stage to the finished block at the 90th
percentile of the 1,000 worst endpoints, rounded up to 10 ps. The placement, clock-tree
and global-route margins are set from the losses of release run r29 (Larkspur-REN
correlation record, section 7), and release runs r31, r34 and r36 measure them again.

============  ===========  ===================================================  ==================================================
Stage         Margin (ps)  Covers                                               Derivation
============  ===========  ===================================================  ==================================================
synthesis     150          wires, repeaters and the scan swap, which synthesis  estimate, set before the first placement. The
                           does not see                                         unbuffered netlist's loss (514.4 ps at 90% on
                                                                                r29) is made up by repair at placement.
placement     70           the clock tree's skew and the routing after it       loss to the finished block, 70.0 ps at 90% on r29
                                                                                (80 ps from r24 until then)
clock tree    30           the routing after the tree                           loss to the finished block, 27.5 ps at 90% on r29
                                                                                (40 ps from r24 until then)
global route  40           the global-route wires against the detailed route    loss to the finished block, 37.9 ps at 90% on r29
                                                                                (10 ps from run r08 until then)
============  ===========  ===================================================  ==================================================

The losses of release runs r31, r34 and r36, which used these margins, are given in the next
table, as the loss of setup slack from each stage to the ECO result among the block's
1,000 worst endpoints, in ps (``scripts/correlation.tcl``, ``make correlation``, run on
each build after the run). A negative loss is a gain.

============  ======  ============  =========  ==========  ===============  =========
Stage         Margin  Loss, median  Loss, 90%  Loss, most  Over the margin  Run
============  ======  ============  =========  ==========  ===============  =========
synthesis     150     481.7         519.4      632.9       876              r31
placement     70      13.5          63.1       181.0       84               r31
clock tree    30      -12.5         27.9       74.6        86               r31
global route  40      8.9           43.5       118.5       133              r31
synthesis     150     462.9         518.5      700.4       904              r34
placement     70      3.0           33.5       140.8       1                r34
clock tree    30      -28.1         -1.9       29.0        0                r34
global route  40      11.0          29.3       80.7        48               r34
synthesis     150     486.2         523.5      602.9       925              r36
placement     70      8.7           42.4       113.5       23               r36
clock tree    30      -19.4         12.0       53.0        41               r36
global route  40      5.0           27.4       62.0        13               r36
============  ======  ============  =========  ==========  ===============  =========

On r31 the global-route loss at 90% was 43.5 ps against its 40 ps margin, after a second
route with 69 overflow (design review, rows 54 and 56). On release run r34, whose global
route ended with no overflow, every margin covers its 90th percentile with room: by the
rule above the placement, clock-tree and global-route margins would be 40, 0 and 30 ps.
On release run r36 the rule would set 50, 20 and 30 ps. The margins are kept at 70, 30
and 40 ps, since each margin shapes the repairs whose losses these runs measured, and
lower margins have not been run. The rule is therefore not met on r34 or r36, on the
safe side. The largest loss from the clock tree is 29.0 ps on r34, at
``u_map_vec.g_entry[22].entry_q[2]_reg/D``, and 53.0 ps on r36, at
``u_map_int.g_shadow[3].copy_q[188]_reg/D``, both within the 60 ps of the margin-loss
check.

10.5 Hold margins
-----------------

Hold is repaired to the margins of the next table at every corner: functional paths
first, then the scan inputs that the ``scan_in`` ports feed, then the scan hops between
registers, with ``scan_en`` free in the second and third passes.

==========  ===========  ================================================  ================================================
Paths       Margin (ps)  Covers                                            Derivation
==========  ===========  ================================================  ================================================
functional  20           routed RC at FF, and flat timing at the chip      the hold loss at FF from the clock tree to the
                         level (4 to 6 ps, with no recorded source)        finished block, 9.6 ps at 90% and 28.7 ps at
                                                                           most, and from global route 6.3 ps and 17.1 ps
                                                                           (r29)
scan hops   5            a few um of wire between neighbouring flip-flops  run r08, where it cut the delay cells from 6,063
                                                                           to 3,486. The loss from the clock tree on r29 is
                                                                           2.1 ps at 90% and 13.9 ps at most.
scan ports  20           an input delay at the mean clock arrival, as at   run r33, where the scan margin left
                         a functional port, and not a neighbouring flop    ``scan_in[15]`` to ``g_ingress[0].slot_q[8]_reg/SI``
                                                                           without a delay cell, and sign-off read -6.9 ps
                                                                           at FF (-4.3 ps at SS) on it
==========  ===========  ================================================  ================================================

The next table follows the FF hold slack of release runs r31, r34 and r36 from the clock tree
to the ECO result, in ps, for the endpoints within 50 ps (functional) or 20 ps (scan
hops, the scan-in ports included) after the clock tree, as ``scripts/hold_margins.tcl``
(``make hold-margins``) measures it. The losses are from the clock tree to the ECO
result.

==========  ======  =========  ==========  ============  ======  ======  =====  =====  ====  ===
Paths       Margin  Endpoints  Clock tree  Global route  Route   ECO     50%    90%    Most  Run
==========  ======  =========  ==========  ============  ======  ======  =====  =====  ====  ===
functional  20      1,557      +12.7       -7.5          +4.4    +20.0   0.9    13.6   27.8  r31
scan hops   5       4,109      +3.9        -15.6         -4.1    +5.0    0.5    2.0    13.4  r31
functional  20      1,790      +16.6       +6.5          -1.0    +16.2   1.5    13.8   32.2  r34
scan hops   5       4,168      +3.6        -3.8          -2.3    +5.0    0.5    2.2    12.2  r34
functional  20      1,787      +16.6       +16.8         +10.4   +18.9   1.3    12.3   28.7  r36
scan hops   5       4,169      +3.6        +0.7          -10.2   +4.9    0.5    2.2    9.7   r36
==========  ======  =========  ==========  ============  ======  ======  =====  =====  ====  ===

The margins cover the 90th percentile of the loss, and the largest losses are left to
the repairs of the later stages. The global-route stage's own repair and the detailed
route did not reach the margins. The ECO stage left no endpoint below 0 on any of the
three runs.

On release run r31 the global-route stage ended at -15.6 ps of hold at FF on its own
estimate after its repair (r29: -3.9 ps), on r34 at -3.8 ps and on r36 at +0.7 ps.
Sign-off read +5.0 ps at FF, +9.9 ps at TT and +17.5 ps at SS on r31, +5.0, +9.8 and
+16.5 ps on r34, and +4.9, +9.3 and +17.3 ps on r36, in both modes.

Each delay cell that a hold repair adds drives the chain of its own pin, so its master
changes the slack of that pin alone. After each repair, every new delay cell is tried
with each delay-cell master (HB1xp67 to HB4xp67, RVT and LVT) and keeps the one that
leaves its pin the most setup slack while the pin's hold slack stays at or above the
margin; at a scan input, which has no setup check in the flow, the one with the least
hold slack above the margin. The repair itself gives every cell one master for the
whole block: on the routed block of the trial with the spare clusters clear of the
macros (commit ``50d81f7``), 581 of its delay cells were HB4xp67 (RVT, 50.6 ps at FF and
106.5 ps at SS), and store0's write-data pins, whose hold at FF needed a few ps, lost
up to 109.7 ps of setup slack to them between the clock tree and the routed block.

ECO margins of their own were tried and not kept: 20 ps on the scan hops at split
clock leaves and a slew margin of 10% or 15% in the ECO's electrical repair. Every
variant measured worse than r18's stage on the same routed block (run records r19 and
r20), so the ECO stage repairs to the margins above.
