Cianjur-PF specification
========================

Cianjur-PF is the instruction-correlation data prefetcher of one server core's
L2 partition. It learns which load (the consumer) forms its address from the
data of an earlier load (the producer). When the producer's line fills, the
block computes the consumer's address from that line and sends a prefetch
request for the consumer's line to the L2 TLB. The method follows the paper
"ICP: Exploiting Instruction Correlation for Prefetching Irregular Memory
Accesses", sections III and IV.

The block is one flat level, ``cianjur_pf``, on ASAP7 at 900 MHz (1.111 ns)
at SS, 0.63 V, 100 C. Stepping C0 carries the same function at 1.0 GHz in
the same die (see Stepping C0), and stepping C1 does the same work as C0 for
less power (see Stepping C1). Ports, registers and every case where two
requests meet on one resource are given in the interface specification
(Cianjur-PF interface, in this folder). This document gives the function, the pipeline,
the storage formats and the derivation of the main sizes.

Units
-----

=================== ===========================================================
Module              Function
=================== ===========================================================
``retire_stage``    Registers both retire slots, hashes the PCs, and looks the
                    loads up in the sampler and the offset learner one stage
                    ahead of the tracker
``pc_sampler``      32 fully associative entries that count misses and
                    prefetch hits per load PC hash
``dep_tracker``     One chain record per integer register, updated by two
                    retired operations a cycle; emits training events
``offset_learner``  Folded words of eight recent fills that had a pending
                    entry, each held for a set time, matched against
                    retiring load results
``corr_table``      Eight 128x64 SRAM ways, fill lookup, training
                    read-modify-write, init walk
``pending_table``   Producer key by MSHR number in one 64x64 register file,
                    valid bits in flops
``fill_stage``      MSHR number pipeline and the 512-bit beat register
``replay_lane``     One per lane (``LANES``, 1 to 3, default 3); word select
                    result, three operation stages, line address
``pf_queue``        16-entry request queue, up to ``LANES`` writes a cycle
``dup_filter``      Two-way, 64-set filter of issued line addresses in two
                    64x64 register files
``pf_issue``        Credit counter, issue and pop, output registers
``reg_port``        Register port handshake in ``reg_clk``, registers and
                    counters in ``clk``
``sram_128x64``     Wrapper of ``fakeram7_128x64`` with its clock gate
``rf_64x64``        Wrapper of ``fakeregfile_64x64`` with its two clock gates
``sync_2ff``        Two-flop synchronizer, also used as reset synchronizer
``clock_gate``      Wrapper of the kit's integrated clock gate
=================== ===========================================================

Retire operation classes
------------------------

Each retire slot carries an operation class in ``retN_op``. The class is an
addition to the statement of work's field list, because the tracker must know
how the destination register was formed.

===== ========= ===========================================================
Code  Class     Destination ``rd`` becomes
===== ========= ===========================================================
0     NONE      not written (stores, branches)
1     LOAD      the loaded value, ``retN_data``
2     ADDI      ``rs1 + sext(imm)``
3     SH1ADD    ``(rs1 << 1) + sext(imm)``
4     SH2ADD    ``(rs1 << 2) + sext(imm)``
5     SH3ADD    ``(rs1 << 3) + sext(imm)``
6     ANDI      ``rs1 & sext(imm)``
7     OTHER     any other result (register-register and all other writes)
===== ========= ===========================================================

``sext(imm)`` is the 12-bit immediate sign-extended. Register ``x0`` is never
written and never holds a chain. The prefetch-hit flag ``retN_pfhit`` is the
L2's prefetched-line bit for a load; it is the second addition to the field
list and feeds the sampler's prefetch-hit counts. It is ignored for other
classes.

PC hash and keys
----------------

Every PC is reduced to a 16-bit hash::

    hash(pc) = pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]}

The hash of the load that allocated an MSHR is that miss's *key*. It is
stored in the pending table and presented by the fill path. The correlation
set index is ``key[6:0]`` and the producer tag ``key[15:7]``.

The consumer tag is a 5-bit fold of the consumer load's own hash::

    ctag(pc) = h[4:0] ^ h[9:5] ^ h[14:10],  h = hash(pc)

Two different consumers of one producer share a consumer tag with a
probability of 1/32 (3.1%) for uniformly distributed hashes. Aliased consumers
train the same entry, which then alternates between their chains and loses
confidence, so an alias costs coverage, never a wrong request beyond the
confidence threshold's own error rate.

Correlation entry
-----------------

One entry is one 64-bit SRAM word.

======= ============ =====================================================
Bits    Field        Meaning
======= ============ =====================================================
63:55   ``ptag``     producer tag, ``key[15:7]``
54:50   ``ctag``     consumer tag
49:47   ``offset``   word offset of the producer value in its 64-byte line
46:44   ``kind0``    first operation kind
43:32   ``imm0``     first operation immediate
31:29   ``kind1``    second operation kind
28:17   ``imm1``     second operation immediate
16:14   ``kind2``    third operation kind
13:2    ``imm2``     third operation immediate
1:0     ``conf``     confidence, 0 to 3
======= ============ =====================================================

Operation kinds are 0 none, 1 add, 2 shift-1-add, 3 shift-2-add, 4
shift-3-add and 5 and. Kinds 6 and 7 are never written and read as none.
An entry is valid when ``kind0`` is 1 to 5, whatever its confidence. The
all-zero word written by the init walk is therefore invalid. Operations after
the first none are ignored.

A chain is evaluated on the 64-bit producer word ``w`` selected by
``offset``. Only bits 47:0 take part, since no operation carries a bit
downward::

    v = w[47:0]
    for each operation i until a none:
        add:          v = v + sext(imm_i)
        shift-s-add:  v = (v << s) + sext(imm_i)
        and:          v = v & sext(imm_i)
    request line address = v[47:6]

All arithmetic is modulo 2^48. The consumer's own immediate is always the
last operation of its chain, so a valid chain has one to three operations.

Fill-to-request pipeline
------------------------

Cycle 0 is the cycle in which the beat is at the fill port, and edge N ends
cycle N-1. ``fill_valid`` and ``fill_mshr`` are at the port in cycle -2.

==== ======================================================================
Edge Action
==== ======================================================================
-1   ``fill_valid`` and ``fill_mshr`` captured; the MSHR's pending valid bit
     is read in cycle -1
0    Pending table read address latched when the valid bit was set; the
     valid bit is cleared
1    Correlation SRAM address latched (set from the pending data) unless the
     init walk owns the SRAMs or ``CTRL.PF_EN`` is 0; beat captured
2    Tag compare over eight ways, the first ``LANES`` matches chosen by
     confidence (higher first) then way number (lower first), each lane's
     word selected by its entry's offset; lane input registers; the fill is
     offered to the offset learner
3    Lane operation 0
4    Lane operation 1
5    Lane operation 2; each lane holds its line address
6    Up to ``LANES`` line addresses written to the queue, lane 0 first
7    Filter read address of the queue head latched
8    Filter tag compare, in-flight bypass and credit check; ``pf_valid``
     launched, or the head dropped as a duplicate, or held for a credit
==== ======================================================================

The first request of a fill is at the port in cycle 8, and the k-th request
of one fill in cycle 7 + k, since all requests share one issue slot. The
bound is 9 cycles. A way matches when it is valid, its ``ptag`` equals the
fill key's tag and its ``conf`` is at least ``CONF_THRESH``. Matches beyond
``LANES`` are dropped and counted in ``LANE_DROPS``. The block takes one fill
and issues one request a cycle.

A fill reads and clears its MSHR's pending valid bit, so each miss allocation
serves exactly one fill. The L2 can use an MSHR for one of this block's
prefetches after a load's fill, and a prefetch has no miss allocation. A fill
whose MSHR has no valid pending entry is therefore ignored: it is counted in
``FILLS`` and ``FILLS_SKIPPED``, its beat is not loaded, it makes no lookup
and it is not offered to the learner.

Request queue
-------------

The queue holds 16 line addresses. At edge 6 it takes the valid lane results
in lane order. Free entries are counted before that edge's pop, so a full
queue drops a result even when its head leaves at the same edge, because the
pop is the latest signal of the block. Results that find no free entry are
dropped, counted one each
in ``QUEUE_OVFL``, and reported on the internal ``queue_overflow`` event
signal. A queue entry is never overwritten.

The filter read of edge N is for the entry that is the head after edge N,
among entries written at edge N-1 or earlier. When the head is popped at edge
N, the next entry's read address is latched at the same edge, so the queue
drains one entry a cycle.

Duplicate filter
----------------

The filter remembers issued line addresses in two ways of 64 sets. The set
is ``vline[5:0]`` and the tag ``vline[41:6]``, held in bits 35:0 of the
register-file word. Valid bits and a victim bit per set are flops. A line is
inserted only when it is issued: the register file is written at the edge
after the issue, into the first invalid way, else the victim way, and the
victim bit then points to the other way. Victim bits reset to way 0. A head is a duplicate when a valid
way of its set holds its tag, or when it equals a line issued at one of the
two previous edges, whose insert the register-file read cannot see yet. A
duplicate is popped without a request and counted in ``DUPLICATES``. A line
dropped for any reason was never inserted, so a later request for it is
issued.

An insert into a full set evicts the line of the victim way, and the
evicted line still reads as held at the next two compares. When the evicting line
is issued at edge I, its insert is written at edge I+1. The heads compared
at edges I+1 and I+2 read the register file at edges I and I+1, before the
write took effect, so they still find the evicted line held and drop it as
a duplicate. The head compared at edge I+3 is the first that reads the new
word, and from that edge on the evicted line is issued again. A clear of
the evicted line's way at edge I+1 ends the window one edge early (see
below).

The filter must also forget lines, because the L2 evicts prefetched lines
and a line that stayed held would never be asked for again. The age interval
is ``FILTER_AGE`` times 256 cycles, timed from the release of ``rst_n`` in
the same way as the sampler's epoch, and ends at the same edge as an epoch
of that length would. At the edge that ends an interval the valid bits of
one whole way are cleared, way 0 at the end of the first interval, then way
1, then way 0 again. A register-file write into that way at the same edge
still sets its own valid bit, in the way chosen from the valid bits before
the clear. Heads compared at the following edges find no
other line of the cleared way, also not one evicted at that edge, while the
lines issued at the two previous edges remain duplicates through the
in-flight comparison. Victim bits are not changed by a clear. A line is
therefore held for at most two intervals, and for less when its way is
cleared soon after its insert. A write of ``FILTER_AGE`` does not restart the
timer, a value at or below the units already run ends the interval at the
next multiple of 256 cycles, and 0 never clears. A write taken at the edge
before a multiple of 256 cycles is used from the next multiple. Units are counted also
while ``FILTER_AGE`` is 0, and the count stops at 255, so a value written after a long time at 0 ends the interval at the next
multiple of 256 cycles. The reset value of 16
(4,096 cycles, 4.6 us) is far shorter than a line's life in the L2, so a
prefetch that the L2 dropped or evicted is asked for again on the next
fill of its producer after at most 9.2 us.

Credits and issue
-----------------

The credit counter starts at 16 when ``rst_n`` is released. ``pf_credit``
returns one credit a cycle in which it is high. It is registered once and
then added. At edge 8 the head is issued when it is not a duplicate and the
count is at least 1; an issue takes one credit. A head that finds no credit
stays at the head and is compared again in the next cycle. In a cycle with
both an issue and a returned credit the count is unchanged. A credit that
arrives while the count is 16 and no request takes one leaves the count at
16 and sets ``STATUS.CREDIT_ERR`` at the edge after the one at which it
would have been added.

Two named signals carry the decision and are kept through synthesis:
``issue`` drives ``pf_valid``, the credit decrement and the filter insert, and
``pop`` drives the queue's read pointer. In this revision ``pop`` equals
``issue`` or a duplicate drop.

Sampler
-------

The sampler has 32 entries, each with a valid bit, a 16-bit PC hash, a 6-bit
miss count, a 6-bit prefetch-hit count and a 5-bit LRU age. A miss
allocation registers its hash one edge after the port. A sampler hit adds one
to the miss count (saturating at 63) and makes the entry the most recently
used. A sampler miss replaces an invalid entry, else the least recently used
one, with a miss count of 1, and the new entry is the most recently used. A
retiring LOAD with ``retN_pfhit`` set adds one to the prefetch-hit count of
its entry (saturating), allocates nothing and leaves the LRU order as it is.
The hotness lookups of a cycle see the counts from before that cycle's
updates.

An epoch is ``EPOCH`` times 256 cycles, timed from the release of
``rst_n``. At the end of each epoch every count returns to 0, and events in
the epoch's last cycle count in the new one. A write of ``EPOCH`` does not
restart the timer; a value below the time already run ends the epoch at the
next multiple of 256 cycles. A write taken at the edge before a multiple of
256 cycles is used from the next multiple. An ``EPOCH`` of 0 never ends one.
Units are counted also while ``EPOCH`` is 0, modulo 65,536.

A new entry takes the lowest invalid entry, else the one of age 31. Two
prefetch hits on one entry in one cycle add 2, and a prefetch hit on an
entry that is replaced in the same cycle is lost. A load is hot when its entry
exists and its miss count plus prefetch-hit count is at least
``HOT_THRESH``. Hotness is looked up for both retire slots in the retire
stage.

Offset learner
--------------

The learner keeps eight records in a ring. A fill whose MSHR had a valid
pending entry is offered to the learner at edge 2: its key and the 16-bit
fold of each of its eight words, where ``fold(w) = w[15:0] ^ w[31:16] ^
w[47:32] ^ w[63:48]``. A retiring LOAD whose folded result equals the fold of
word k of a record gets that record's key as its producer key and k as its
word offset. The newest record wins, then the lowest word.

A loaded value of 0 matches the first zero word of a record. Null pointers
therefore can train chains, which then need the usual confidence before
they are used.

A producer load often retires long after its own line has filled, because
an older load still blocks retirement, and in miss-heavy code many other
fills arrive meanwhile. Each record is therefore held for ``LEARN_HOLD``
cycles. The offered fill replaces the oldest record, the one at the ring's
write position, only when that record is free: it was written at edge N and
the fill is offered at edge N + ``LEARN_HOLD`` or later, or it was never
written. Otherwise the fill is not recorded, the write position stays, and
the fill is counted in ``LEARN_SKIPS``. The hold is the value of
``LEARN_HOLD`` at the edge that writes the record. While ``LEARN_HOLD`` is not
lowered, the oldest record is the first to become free, so a fill is skipped
only while all eight are held. After it is lowered, a newer record can be
free while the oldest is still held, and a fill is skipped all the same.
Every record matches retiring loads, held or not, until it is replaced.

With the reset value of 128 cycles, which covers one memory access of the
load that blocks retirement, a record lives at least 128 cycles, and under
fills every cycle the learner samples eight fills in each 128 cycles. A ring
position is written again no sooner than eight offered fills later, so a
``LEARN_HOLD`` of 8 or less records every offered fill, and the learner's
reach is then the last eight such fills. A producer that retires after the record
of its fill has been replaced does not train.

Dependency tracker
------------------

The tracker keeps one record per register x1 to x31: a valid bit, the 16-bit
producer key, the 3-bit word offset, an operation count of 0 to 2 and two
operations of a 3-bit kind and 12-bit immediate. Both retire slots are
applied in one cycle. Slot 1 reads slot 0's result through a bypass when its
``rs1`` is slot 0's ``rd``. When both slots write one register, slot 1's
result stays.

+---------------+----------------------------------------------------------+
| Class         | New record of ``rd``                                     |
+===============+==========================================================+
| LOAD          | valid with the learner's key and offset and no           |
|               | operations, when the learner matched; else invalid       |
+---------------+----------------------------------------------------------+
| ADDI, SHnADD, | the record of ``rs1`` with the operation appended, when  |
| ANDI          | ``rs1`` is valid and has fewer than two operations; else |
|               | invalid                                                  |
+---------------+----------------------------------------------------------+
| OTHER         | invalid                                                  |
+---------------+----------------------------------------------------------+
| NONE          | unchanged                                                |
+---------------+----------------------------------------------------------+

A retiring LOAD that is hot, whose ``rs1`` record is valid, and with
``CTRL.TRAIN_EN`` set, forms a training event, also when its ``rd`` is x0: the record's key, offset and
operations, an add of the load's own immediate as the last operation, and
the load's consumer tag. The events of both slots enter a four-entry queue,
slot 0 first. An event that finds the queue full is dropped and counted in
``TRAIN_DROPS``; an accepted one is counted in ``TRAIN_EVENTS``.

The lookups of the sampler and the learner are done in the retire stage, one
edge ahead, so that the tracker's own loop holds only the record read, the
two chain updates and the write. A LOAD sampled at edge r sees the learner
records written at or before edge r, the sampler counts after edge r and
``HOT_THRESH`` after edge r. A miss allocation or prefetch hit sampled at
edge e is counted from edge e + 1. The load's training event takes
``CTRL.TRAIN_EN`` after edge r + 1 and enters the queue at edge r + 2, where
free entries are counted before the engine takes an event out at that edge.

Training
--------

One training event is in flight at a time. The engine takes the event out
of the four-entry queue at the edge that latches its SRAM read, so the queue
holds waiting events only. The read data are compared and registered, the
decision is registered, and the write takes the first cycle after that
without a fill lookup. One event therefore takes at least four cycles, and
the next read can start one edge after the write. Unused operations of an event
are written as zero (kind none, immediate 0), so two chains are equal when
all their fields are equal. The engine reads all eight ways
of the event's set in a cycle without a fill lookup, then writes one way in a
later cycle without a fill lookup. A fill lookup therefore always gets the
SRAMs once the init walk is done. The write is chosen as follows:

#. A valid way with the event's ``ptag``, ``ctag`` and offset (the lowest
   such way) whose operations equal the event's gains one confidence,
   saturating at 3.
#. Such a way whose operations differ loses one confidence when its
   confidence is above 0. At 0 its operations are replaced by the event's,
   with confidence 0.
#. Otherwise the event's chain, with confidence 0, replaces the lowest
   invalid way, else the lowest way of least confidence.

The word offset is part of an entry's identity, because one producer line
often holds several pointers that the same consumer follows. A loop over
``a[i]->f`` with eight pointers a line trains eight entries of one set,
offsets 0 to 7, each with its own confidence, and every fill of a line of
``a`` then sends up to ``LANES`` of the eight requests. Only different
operations for one producer, consumer and offset conflict.

Every event writes exactly one way and is counted in ``TRAIN_WRITES``, also
when rule 1 finds the way already at confidence 3. A new correlation is
therefore used after a second, equal event with the
default ``CONF_THRESH`` of 1, and at once with a threshold of 0.

Init walk
---------

SRAM contents are random after reset. For 128 cycles after ``rst_n`` is
released the init walk owns the correlation SRAMs and writes the all-zero
word into all eight ways of one set each cycle, sets 0 to 127 in order.
Fills in that time are taken and offered to the learner, skip the lookup
and are counted in ``FILLS_SKIPPED``. Training events wait in their queue.
``STATUS.INIT_DONE`` is set when the walk ends.

Clocks, resets and modes
------------------------

``clk`` runs everything but the register port's handshake registers, which
run on ``reg_clk``. The two clocks are asynchronous. Each domain has its own
reset, asserted asynchronously at the pin and released through a two-flop
synchronizer. Every other flop that has a reset value is reset synchronously
from the synchronized reset, because the kit's scan flops have no asynchronous reset. The enable
of every clock gate of a bank that has a reset value is forced on while its
domain is in reset.

Flops that hold only data (queue entries, the held register address and
write data, the beat, the fill key and MSHR number, lane words and
operations, the training engine's event copy and write word) have no
reset. The beat register is loaded only for fills whose MSHR had a pending
entry. Every use of them is
qualified by a valid bit that is reset.

A core reset (``rst_n`` low) clears the pipelines, queues, sampler, tracker,
learner, pending and filter valid bits, configuration registers and
counters, and returns the credit count to 16. ``rst_n`` is also the reset of
the L2's request interface, so the L2 returns its credit state at the same
time; the integration notes repeat this. While it is low the retire, miss,
fill and credit inputs are ignored and ``pf_valid`` is low. A register
request made meanwhile is held and served after the release. A register
access that the reset catches has the outcome that the interface
specification (Register port, Core reset during an access) gives for the
step of the handshake at which the first reset edge comes.

A register-port reset (``reg_rst_n`` low) clears only the handshake
registers in ``reg_clk``. ``reg_ack`` is low and requests are ignored while
it is low. The ``clk`` side sees the request fall and completes its half of
the handshake. An access whose request the ``clk`` side had already taken is
carried out.

============ ============= =========== ====================================
Mode         ``test_mode`` ``scan_en`` Clocks
============ ============= =========== ====================================
``func``     0             0           ``clk`` 1.111 ns, ``reg_clk`` 10 ns
``shift``    1             1           both 10 ns
``capture``  1             free        both 10 ns
============ ============= =========== ====================================

In test mode the reset synchronizers are bypassed and the clock gates are
enabled by ``scan_en``. Eight scan chains run on ``clk`` and one on
``reg_clk``. The scan ports are declared in the RTL with outputs tied low and
the chains are stitched in the layout.

With the synchronizers bypassed, each reset is a synchronous input of its
domain in test mode. With ``scan_en`` low, every rising edge of ``clk`` at
which ``rst_n`` is low is a reset edge, and ``rst_n`` must meet setup and
hold at that edge like the other inputs. One reset edge is a complete core
reset, because every flop that has a reset value takes it at that edge,
including the valid bit of every pipeline stage, lane stage and queue, and
every clock gate of a bank that has a reset value is forced on for it. A core reset held for one edge
therefore has the same effect at every port and register as a reset held
for many edges:

- Inputs at a reset edge are ignored. Fills, lane results, queue entries and
  training events in flight are lost, and ``pf_valid`` is low after every
  reset edge. Registers, counters, the credit count and every valid bit
  return to their reset values.
- The first edge at which ``rst_n`` is high again takes the retire, miss,
  fill and credit inputs. In function mode the synchronizer holds the logic
  in reset for two more edges after the release (three when the release
  falls too close to an edge), so in test mode everything that is timed
  from the release comes two edges earlier.
- The init walk clears set 0 at that first edge and set 127 at the 128th
  edge, which also sets ``STATUS.INIT_DONE``. The epoch and filter age
  timers count their 256-cycle units from the last reset edge.
- A register access caught by a reset edge has the outcome that the
  interface specification gives for its step, as under a longer reset.

The same holds for ``reg_rst_n`` and the handshake registers on ``reg_clk``.

Floorplan
---------

The die is 183.168 x 114.48 um (1.600:1, 20,969 um2), with the core
178.848 x 110.16 um placed 2.16 um inside it on every side. The outline has
been part of the chip floorplan since RTL freeze, and every later build,
revision and ECO keeps it. The eight correlation SRAMs stand in the middle band as four
columns of two. Their pins are on one side edge, so the columns face each
other in pairs (orientations MY and R0) across two 20 um channels that hold
the way compare and select. Macros that stand back to back or one above the
other are kept 2.16 um apart, which is both row halos of 1.08 um, because
abutted macros break the router's spacing rules on their M4 obstructions
and edge pins. The pending table sits in the north-west corner under the
miss and fill pins, and the two filter ways are stacked on the east edge with
their pins toward the queue and issue logic.

Pins are spread along the edge that the interface table names. The fill
data pins on the north edge are ordered bit-major, so each bit slice of the
lanes' word select gets its eight inputs from above. ``clk`` enters at the
middle of the west edge.

Clock tree
----------

The tree of ``clk`` is built from LVT buffers (BUFx4, BUFx8 and BUFx12, with
a BUFx16f at the root), and its wires are estimated at M5's resistance, the
layer that carries them. The builder is bounded to 40 ps of skew, of which it
keeps part back for routing. All 14 SRAM clock pins and the spare flops hang
on the same tree as the registers. Each SRAM pin is driven by its wrapper's
clock gate, which is sized up to ICGx4 (LVT) for the macro's 25 fF clock pin
and placed beside that pin. The pins are taken off their gates while the tree
is built, so that the builder puts no separate macro tree in, and are joined
again afterwards.

The SRAMs need 50 ps of input hold. To meet most of it without buffers, each
SRAM gate is moved up the tree one buffer level at a time until the SRAM
pin is clocked about 25 ps before the registers of the gate's own leaf, but
never to a level more than 10 ps past that aim, so that the SRAMs stay within
the skew budget. Hold repair then pads whatever is left.

The shift-mode constraints are used once after the tree, in a step of their
own, to repair hold that the functional constraints leave out. In test mode
each reset is a synchronous input, so its removal check at the reset
synchronizer must hold too.

In run r08, 13 of the 14 SRAM clock pins are clocked 16 to 34 ps before
their leaves at the slow corner. The gate of correlation way 4 would land
over 35 ps early one level higher, so it stays a level lower and clocks its
SRAM 19 ps after its leaf.

================================================ ============ ============
Figure (run r08, routed, without derates)        Slow corner  Fast corner
================================================ ============ ============
Latest clock pin                                 269 ps       161 ps
Spread over all clock pins, SRAMs included       61.7 ps      39.8 ps
Mean clock arrival at the registers (sign-off)   236 ps       140 ps
Register skew as built, before routing           17.6 ps
================================================ ============ ============

Sign-off reads 34.4 ps of skew between the registers and 27 ps of clock slew
at the typical corner for the same run.

Power grid
----------

The supply nets are VDD and VSS. M1 and M2 carry the row rails. M5 straps
(0.12 um) and M6 straps (0.288 um) run over the whole core at a 5.4 um pitch
and cross each macro's M4 supply pins. M7 straps of 0.544 um stand at a
10.8 um pitch, which leaves signal tracks between them. The block's supply
pins are M8 straps of 1.6 um at a 21.6 um pitch, VSS 4.0 um above the core's
lower edge and VDD 3.2 um above each VSS strap. Their vias to M7 and M6 to M7
are spaced 0.34 um apart along the strap, as the rule deck asks.

The core's M9 grid, which is not part of the block, is taken as one strap of
each net every 21.6 um, VDD from x = 10.8 um and VSS from x = 21.6 um.
Sign-off feeds the static drop analysis where these M9 straps cross the
block's M8 straps, 40 points on each rail, and adds 1.2 mW on each 128x64
SRAM and 1.0 mW on each register file to their own power. The limit is 3% of
the supply on each rail.

Spare cells
-----------

Logic clusters of a NAND2, a NOR2, an inverter and an AO22 (which serves as
a 2:1 multiplexer with the spare inverter) stand on a 24 um grid, and spare
scan flops (SDFHx1) on a 50 um grid. Each is placed after global placement
with its inputs tied low and kept through every later step.

Every spare flop is clocked from the ungated ``clk`` tree, through clock
buffers only, never behind a clock gate and never on ``reg_clk``, and is
linked into one of the eight ``clk`` scan chains. A late change that keeps
state in a spare flop, such as the B0 overflow flag, therefore sees every
``clk`` edge, so a clear that arrives while the rest of the block is idle is
never lost, and an event one ``clk`` cycle long is never missed. The spare
check traces each spare flop's clock pin to the ``clk`` port and its scan
input to its place in a ``clk`` chain, and it measures the distances from
every cell to the nearest spare of each kind.

Derivation of sizes
-------------------

**Outline.** The core must hold the scan netlist's cells, grown by 10% for
the clock tree, repair and spares, plus the macros and taps, at 53%
utilization. The frozen netlist has 37,155 cells with 5,532 um2 of area,
558 um2 more once its 7,660 flops become scan flops, and 3,592 um2 of
macros. That is (5,532 + 558) x 1.10 + 3,592 + 109 of taps, about
10,400 um2, which needs a core of 19,620 um2, or 178.5 x 109.9 um at 1.6:1
less the margins. The die adds 2.16 um on each side and is then rounded up
to 0.432 um across and 2.16 um upright. These are whole multiples of the
site width, the row height and the M2 to M6 track pitches, so every edge
meets the placement and track grids and the tracks lie the same way at both
edges. The result is a 183.168 x 114.48 um die and a 178.848 x 110.16 um
core (408 rows), in which the frozen netlist's estimate comes to 52.8%.
The outline generator states these numbers and no longer derives them. It
stops with an error when a netlist needs more than 53% of this core, so a
netlist that grows must be brought back rather than the outline moved.

**Grid.** The M5 and M6 pitch of 5.4 um is 20 rows, so every rail is strapped
at least every 5.4 um. The M7 pitch is twice that, and the M8 pitch of 21.6 um
matches the M9 pitch that the block's supply pins are fed at, so each M9
strap crosses every M8 strap of its net.

**Clock tree.** About 7,600 sinks share one tree. With the builder's skew
bound of 40 ps and the routing allowance it keeps, the registers spread by
under 20 ps at the slow corner. Four to five buffer levels of about 45 ps
each from the west-edge port give an insertion delay near 300 ps at the slow
corner, under the 350 ps of the specification. One buffer level is also the
step in which the SRAM gates can be moved, so an SRAM lands up to 10 ps past
its 25 ps aim or, where the next level up is too early, after its leaf.

**Spares.** A logic cluster (NAND2, NOR2, inverter and AO22) stands at the
centre of each cell of a grid no wider than 24 um. A cell is then at most
half a diagonal, 17.0 um, from a cluster, which leaves 3 um for legalization
within the 20 um of the specification. Spare scan flops stand on a grid no
wider than 50 um, at most 35.4 um from any cell, within the 40 um allowed.

Revision B0
-----------

The base keeps what the B0 metal-only changes need: ``STATUS`` bit 2 is
reserved for a sticky queue-overflow flag and reads 0, the
``queue_overflow`` event signal and the decoded status-register select exist
as named signals, the credit counter's bits are plain register outputs, and
``issue`` and ``pop`` are separate named signals.

In B0 a head that is not a duplicate and finds fewer than three credits is
popped without a request, so that the L2 keeps two credits for demand misses.
It is not counted and was never inserted into the filter, so a later request
for the line is issued. The credit count then stays between 2 and 16. The
change re-drives ``issue`` from the comparison with 3 in place of the
comparison with 0, and ``pop`` from the head's valid bit.

The comparison with 3 uses the count as registered, before a credit that
returns at the same edge is added, as the comparison with 0 did in the base.

B0 also sets ``STATUS`` bit 2 (``QUEUE_OVFL_FLAG``) one edge after the
registered queue-overflow event, as ``CREDIT_ERR`` is set from the credit
error, so the flag is set one edge after the edge at which a line was
dropped on a full queue. A write of 1 to bit 2 clears it, a write of 0 leaves
it, and a core reset clears it. A registered overflow event at the edge of the
clear wins, so the flag stays set. The flag is held in a spare
scan flop, which is clocked from the ungated ``clk`` tree (see Spare cells),
so a clear written while the queue is idle is never lost.

Each change is a metal-only script on the routed base that connects spare
gates and, for the flag, one spare flop. No cell is added, moved or resized,
and the layers below M1 are unchanged.

Revision B1
-----------

B1 changes how the register port's ``clk`` side meets a core reset, so that
an access taken before the reset is neither taken again nor loses its read
data. The request synchronizer has no core reset. The acknowledge level
follows the synchronized request outside reset and can only fall while the
core reset is asserted, so a request taken before the reset stays
acknowledged through it. The core reset clears the read register only while
no request is seen, so read data that the requester has not yet taken
survives the reset, and the register is still known after a power-up reset
(two scan chains end on it). Every register that a take writes has the core
reset as its first condition, so a take during the reset changes nothing,
and the request is taken again once after the release. The take itself is
therefore not gated by the reset.

Because the synchronizer is cleared only through ``request_level``, which
``reg_rst_n`` clears on ``reg_clk``, B1 adds a power-up rule, which the
interface specification gives under Clocks, resets and test.

The change is a metal-only script on the routed B0. It connects a spare
NAND2 and a spare AO22 and moves the reset inputs of six gates of the
register port, with no cell added, moved or resized and the layers below M1
as in B0.

Stepping C0
-----------

C0 is a full-layer revision for a 1.0 GHz speed grade. It carries B1's
function cycle for cycle and closes it with ``clk`` at 1.000 ns at SS,
0.63 V, 100 C. It goes into the base's slot in the L2 partition with nothing
around it changed, so it keeps the base's die (183.168 x 114.48 um), the pins
and their edges, the eleven macros and ``LANES`` = 3. Every layer is new, so
the floorplan, macro placement, grid, clock tree and spares are built again.
The base, B0 and B1 are not changed by it. C0 is signed off as the level
``cianjur_pf_c0``, whose top module is still ``cianjur_pf``.

C0's RTL is a copy of B1's RTL with C0's own patches applied. There are none
at present, so C0's RTL equals B1's. A patch may restructure logic only where
a placed report at 1.0 GHz shows a path that the implementation cannot close,
and it must keep every pipeline edge of B1 and add no stage, because the
first request of a fill must stay at the beat plus 8 (Fill-to-request
pipeline). The tracker's loop of two retirements stays in one cycle.

Targets
~~~~~~~

================================= ========================= ==========================
Target                            Base                      C0
================================= ========================= ==========================
``clk`` period at SS              1.111 ns (900 MHz)        1.000 ns (1.0 GHz)
Clock uncertainty                 35 ps setup, 10 ps hold   as the base
Modes                             ``func``, ``shift``,      the base's and
                                  ``capture``               ``at_speed``
Fill to first request             8 cycles, 9 allowed       8 cycles, B1's edges
Sustained issue rate              at least 99 per 100       as the base
                                  cycles
Die                               183.168 x 114.48 um       the base's die
Utilization by the outline rule   at most 53%               at most 53% of the base's
                                                            core
Insertion delay, skew             at most 350 ps, 80 ps     as the base
SLVT share                        at most 28% of cells      as the base
Macro power for the static drop   1.2 mW (128x64),          1.34 mW, 1.12 mW
                                  1.0 mW (64x64)
Static IR drop                    3% per rail               as the base
Signal layers                     M1 to M7                  as the base
Spare distances                   20 um logic, 40 um flops  as the base
================================= ========================= ==========================

The insertion delay and skew do not change, because the neighbouring
partitions' trees are built to them. The macro power is the stated power
scaled with the clock and rounded up. The record of run r23 gives C0's
figures against these targets, among them its slacks, power, drop, SLVT
share and cell counts.

Clock budgets
~~~~~~~~~~~~~

The neighbouring partitions close their side of every port to the same share
of the cycle at either grade, so each functional port budget of C0 is the
base's share of the shorter period. The register port and every port in
the scan modes are timed to other clocks, and the clock uncertainty does
not scale with the period, so these stay as they are. The constraints of all four modes take these
figures from one budget file.

========================================= =================== ========= =========
Budget                                    Share               Base      C0
========================================= =================== ========= =========
Retire inputs                             40% of ``clk``      445 ps    400 ps
Fill, miss allocation and credit inputs   50% of ``clk``      555 ps    500 ps
Prefetch request outputs                  45% of ``clk``      500 ps    450 ps
Test and scan inputs in ``func``          50% of ``clk``      555 ps    500 ps
Test and scan outputs in ``func``         45% of ``clk``      500 ps    450 ps
Reset and clock-crossing bounds           one ``clk`` cycle   1.111 ns  1.000 ns
Register port, each way                   40% of ``reg_clk``  4 ns      4 ns
Every port in ``shift`` and ``capture``   30% of 10 ns        3 ns      3 ns
========================================= =================== ========= =========

``at_speed`` uses the ``func`` budgets. Inside the block a path between
registers loses 111 ps, a path from the retire inputs 66 ps, one from the
north edge or the credit input 56 ps, and one to the request outputs 61 ps.

At 900 MHz the base's worst setup paths had +79 ps (run r12): way 0's SRAM
read through the tag compare and select into lane 1's ``input_word``, and
lane 1's third operation from ``second_op2`` through the shift select and
the 48-bit add into ``out_vline``. Every base path with less than 111 ps of
slack fails at 1.000 ns as built. These two fail by 32 ps and lane 2's second
operation (+84 ps in run r10) by 27 ps.

At-speed capture
~~~~~~~~~~~~~~~~

The grade is sorted on the tester by at-speed capture. In ``capture`` both
clocks run at 10 ns, which leaves a path closed at 1.000 ns about 9 ns of
slack, so a capture there cannot find a delay defect. C0 therefore has a
fourth mode, ``at_speed``, in which the tester launches and captures at the
core period:

============ ============= =========== ===================================== ===========
Mode         ``test_mode`` ``scan_en`` Clocks                                Budgets
============ ============= =========== ===================================== ===========
``func``     0             0           ``clk`` 1.000 ns, ``reg_clk`` 10 ns   functional
``shift``    1             1           both 10 ns                            3 ns
``capture``  1             free        both 10 ns                            3 ns
``at_speed`` 1             0           ``clk`` 1.000 ns, ``reg_clk`` 10 ns   functional
============ ============= =========== ===================================== ===========

In ``at_speed`` the tester holds ``test_mode`` at 1 through the whole
pattern, as in the other test modes, so the reset synchronizers stay
bypassed. It brings ``scan_en`` to 0 after the last shift pulse and lets it
settle before the launch pulse, so the launch and capture edges see
functional data and the functional enables of the clock gates. The two
``clk`` pulses are 1.000 ns apart, and ``reg_clk`` keeps its 10 ns.
``rst_n`` and ``reg_rst_n`` are held inactive from the load to the unload.
In test mode each reset is a synchronous input, but with both held high no
reset edge falls between launch and capture, so the reset paths are not
at-speed paths and are timed at the tester's rate in ``capture``. Ports
take the functional budgets, and paths between the clocks the bound of one
core cycle.

``at_speed`` is signed off at SS and FF with the other three modes. A die
with a delay defect on a path closed at 1.000 ns then fails its at-speed
patterns rather than failing in the system.

Area in the base's die
~~~~~~~~~~~~~~~~~~~~~~

The die is fixed, so C0's netlist is held to the outline rule that sized it
(Derivation of sizes): the scan netlist's area grown by 10%, plus macros
and taps, at most 53% of the 19,702 um2 core, which is 10,442 um2. The
frozen base netlist needs 10,400 um2 by that rule. That leaves 42 um2, or
about 38 um2 of scan netlist area (0.6%) above the base's. The outline
generator stops with an error on a C0 netlist that needs more, as it does
for the base.

The usual levers for timing (upsizing, repair buffers, hold cells, wider
adders) all add area, so C0 closes timing with means that pay for their
own area:

- SLVT cells on the paths that need them, since they have the footprint of
  the RVT cells they replace
- clock scheduling (Clock tree of C0)
- smaller cells off the critical paths
- repeaters saved by the floorplan, which keeps each way's read short
- area given back in the RTL where the ports see no change, for example the
  filter's age timer, which repeats the epoch timer's count of 256-cycle
  units from the same release

Hold at FF gets harder with SLVT cells and a faster tree. It is repaired
with delay cells on the short side, within the same area, and never by
moving a port register's clock off its budget.

Floorplan of C0
~~~~~~~~~~~~~~~

C0 keeps the base's die, core, rows, pins and supply straps, and places its
macros anew. The eight correlation ways stand in two columns of four, ways 0
to 3 in the west column and ways 4 to 7 in the east column, way 0 and way 4
at the top. The west column (MY) has its pins facing east and the east
column (R0) its pins facing west, so both face the 91 um between them. That
space is left to the way compare and select and the replay lanes, which read
every way, so that no way's read crosses the die.

============================ ========= ================================= ======
Macros                       x (um)    y (um)                            Orient
============================ ========= ================================= ======
Ways 0 to 3, west column     26.136    82.080, 58.320, 34.560, 10.800    MY
Ways 4 to 7, east column     133.866   82.080, 58.320, 34.560, 10.800    R0
Pending table                2.160     84.288                            MY
Filter ways 0 and 1          172.638   58.320, 28.128                    R0
============================ ========= ================================= ======

The west column stands 24 um inside the core's west edge, which leaves a
strip for the register port and the retire stage. The east column stands
22 um west of the filter ways, which leaves a strip for the queue and the
issue logic. Four ways of 21.6 um with the 2.16 um gap between them make a
column 92.88 um high, centred on the core's height (10.8 to 103.68 um). The
positions are snapped to the site grid across and to the M4 track pitch
upright. The pending table keeps the base's north-west corner under the miss
and fill pins, and the filter ways the base's east edge beside the prefetch
request pins.

Clock tree of C0
~~~~~~~~~~~~~~~~

C0 builds its tree with the base's settings and the base's schedule for the
macro clocks (Clock tree). Each SRAM's gate is moved up the tree until the
SRAM is clocked about 25 ps ahead of the registers of its gate's own leaf,
and never to a level more than 10 ps past that aim. A correlation way
clocked early launches its read early, which the path into the way compare
needs at 1.000 ns, and it meets most of the SRAM's 50 ps input hold without
buffers. The whole tree, all 14 macro clock pins included, must stay within
350 ps of insertion delay and 80 ps of skew at every corner. The record of
run r23 gives C0's arrivals.

Power grid of C0
~~~~~~~~~~~~~~~~

C0's grid is built by the base's script, so its straps and supply pins are
the base's. Power rises with the clock. Scaled from run r12's 44.5 mW and
2.30% drop, C0 is estimated at about 49 mW and 2.6% before any leakage of
added SLVT cells. Sign-off adds 1.34 mW on each 128x64 SRAM and 1.12 mW on each
register file, and the limit stays 3% per rail. The record of run r23 gives
the power and drop that sign-off measured.

Stepping C1
-----------

C1 is a full-layer revision of the 1.0 GHz grade that does C0's work for
less power. It carries C0's function cycle for cycle, which is B1's, with
C0's clocks, four modes and port budgets, in the base's die with the same
pins, edges and eleven macros and ``LANES`` = 3. It is a drop-in for C0. The
base, B0, B1 and C0 are not changed by it. C1 is signed off as the level
``cianjur_pf_c1``, whose top module is still ``cianjur_pf``.

C1's RTL is a copy of C0's RTL with C1's seven patches applied in order.
Patch 01 changes the clock-gate wrapper (see Clock gating), and each of the
others moves register banks that C0 loads through an enable multiplexer, or
in every cycle, behind gates of that wrapper. Patches 02 to 06 keep the
next-state function of every register, and patch 07 narrows the load of the
lane operands (see Clock gating). Each patch names its banks, what opens
their gates and the saving it is expected to give.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 8 42

   * - Patch
     - Banks
     - Flops
     - Gates
     - Gate opened by
   * - 02
     - Request queue entries, 42 flops each
     - 672
     - 16
     - The entry's write
   * - 03
     - Register port configuration registers
     - 43
     - 1
     - A register write
   * - 03
     - Register port read register
     - 32
     - 1
     - A register access
   * - 03
     - Register port counters, 32 flops each
     - 352
     - 11
     - The counter's registered event, or a write that clears it
   * - 04
     - Sampler miss and prefetch-hit counts, 12 flops an entry
     - 384
     - 32
     - An epoch end, a miss that matches the entry or whose victim it is,
       and a prefetch hit of either retire slot on it
   * - 05
     - Training read result
     - 80
     - 1
     - ``train_check``
   * - 05
     - Training write way and word
     - 72
     - 1
     - ``train_decide``
   * - 06
     - Filter valid and victim bits, eight sets a gate
     - 192
     - 8
     - An interval end, or an insert into one of the eight sets (the
       registered ``pf_valid``)
   * - 07
     - Each lane's input operands, step 1, step 2 and line address, a gate
       for each stage
     - 834
     - 12
     - The registered valid of the stage before, and for the input stage
       the lookup's registered valid ``fs_s1_lookup``

That puts 2,661 more flops behind 83 new gates.

Targets
~~~~~~~

C1 must draw at most 47.2 mW at the workload, 3% (1.46 mW) below C0's
48.66 mW in run r23. It is measured as C0's power was, by sign-off's power
check on the bench's workload run (``+test=workload``) in mode ``func`` at
the TT corner, with the whole run as the window and the activity from
sign-off's own run of the final netlist. Every other limit is C0's.

================================= ========================= ==========================
Target                            C0                        C1
================================= ========================= ==========================
Power at the workload, TT,        none                      at most 47.2 mW
``func``
``clk`` period at SS              1.000 ns                  as C0
Modes                             ``func``, ``shift``,      as C0
                                  ``capture``, ``at_speed``
Port budgets                      as in Clock budgets       as C0
Fill to first request             8 cycles, B1's edges      as C0
Sustained issue rate              at least 99 per 100       as C0
                                  cycles
Die                               the base's die            as C0
Utilization by the outline rule   at most 53% of the base's as C0
                                  core
Insertion delay, skew             at most 350 ps, 80 ps     as C0
SLVT share                        at most 28% of cells      as C0
Macro power for the static drop   1.34 mW, 1.12 mW          as C0
Static IR drop                    3% per rail               as C0
Signal layers                     M1 to M7                  as C0
Spare distances                   20 um logic, 40 um flops  as C0
Gating checks at first placement  none                      160 ps of slack, ideal
                                                            clocks
================================= ========================= ==========================

The record of run r28 gives C1's figures against these targets.

Most of C0's power cannot move. In run r23 the macros draw 35.68 mW, of
which 14.08 mW is the fixed macro power that sign-off adds, and the rest
follows accesses that each read or write a word the function uses. The
clock tree and its gates draw 2.53 mW, the registers 5.86 mW and the
combinational logic 4.60 mW. Only 4,002 of C0's 7,679 registers sit behind
a gate, and the other 3,677 draw 4.60 mW, so the saving has to come from
their clocks. The run record C0's power at the workload, and C1's levers
gives the breakdown by group, unit and bank, each ungated bank's enable
duty at the workload and the saving expected of each patch. The patches are
expected to save 2.87 mW, about twice the 1.46 mW needed, so the target
holds if that estimate is off by half. These figures rest on typical-only
SRAM views and are estimates.

Clock gating
~~~~~~~~~~~~

Every new gate follows these rules, which keep every pipeline edge of C0,
so the first request of a fill stays at the beat plus 8 (Fill-to-request
pipeline):

- A gate has at least eight flops behind it. A new ICGx1 draws about
  1.2 fJ a cycle and a flop's clock pin about 1 fJ, so a smaller bank saves
  little.
- Enables come from registered signals.
- No enable is registered into a later edge. A bank whose own enable comes
  late takes the registered valid of the stage before it, so it still loads
  at the same edge. A lane's own valid is the way compare's match, C0's
  critical path, so the lane's input stage opens on ``fs_s1_lookup``.
- Port registers with late enables stay ungated. The retire stage's fields
  load from the retire ports and are as in C0.
- No gating check has a timing exception.

Once the tree is built, a gate's clock pin leads its flops by the gate's own
delay (about 50 ps for an ICGx1 that drives eight flops at SS), by up to
80 ps of scheduled skew and by about 30 ps of OCV. The gating checks were
therefore held to 160 ps of slack at the first placement with ideal clocks,
and the banks were chosen from that report (``make c1-gating-placed``, lines
``gating checks:``). They are timed again with propagated clocks on the
routed database (``make c1-path-groups``) in ``func`` and ``at_speed``.

The sampler's LRU ages and valid bits stay ungated, because their enable
needs the touched entry's age, which missed the margin at the first
placement (139 to 157 ps). For the same reason a miss opens the count gate
of its victim entry rather than waiting for the allocation, whose enable
needs the whole match.

A gate is forced open while its domain is in reset, so that the flops behind
it take their reset values (Clocks, resets and modes). Patch 01 gives the
clock-gate wrapper the parameter ``OPEN_IN_RESET``, 1 by default. The gates
of the request queue's entries, the training engine's check and decision
registers and the lane stages (30 gates) are built with 0 and open only on
their enable, so these banks, which have no reset, hold through a reset as
C0's enabled registers do, and their enable multiplexers are removed.

Patch 07 is the only change after which a register can hold a value other
than C0's. A closed lane stage keeps its operands where C0 loads values that
no valid qualifies, so those registers differ from C0's in cycles in which
the stage's valid is low. No port shows the difference. The patch adds the
assertion ``in_valid |-> in_lookup`` to the replay lane, which checks that a
match reaches a lane only while its input stage is open.

The macro accesses are not narrowed, because every SRAM and register-file
access already reads or writes a word that the function uses. The way
compare is not isolated, because the SRAM outputs change only on an access.
Standard-cell leakage is about 0.05 mW, so no SLVT cell goes back to RVT
for power.

Floorplan and clock tree of C1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1 keeps C0's floorplan (Floorplan of C0), with its macro places and its
strips of 24 um on the west and 22 um on the east, and C0's grid and
landing points. Its tree is built with C0's settings and schedule (Clock
tree of C0) for the places of the new gates. Only global placement differs.
It packs the cells at a density of 0.78. The base and C0 place at 0.62,
which leaves gaps between the units that long nets cross.

The density was chosen from routed trials of C1, which the record of run
r28 lists with their commit:

======= ===================
Density Routed wire (um)
======= ===================
0.62    323,753
0.70    314,765
0.78    312,782
0.85    309,843
======= ===================

At 0.85 the routed worst setup slack fell to +33 ps and the worst gating
check to +91 ps, against +57 ps and +120 ps at 0.78, for 1% less wire, so
0.78 was kept. A west strip narrowed from 24 to 12 um gave 329,163 um, more
than any trial with C0's strips, so the strips stay as in C0. C0's routed
wire was 348,978 um in run r23. The slacks rest on typical-only SRAM views
and are estimates.

The gates add leaves and move flops behind gates that sit higher in the
tree, so insertion delay and skew are held to 350 ps and 80 ps at every
sink, the 14 macro clock pins included. A gate for each bank replaces an
enable multiplexer (an AO22) for each bit, so the banks shrink. The netlist
is held to the base's outline rule at 53% as C0's is (Area in the base's
die). The static drop is analysed with C0's macro power figures.

Verification of the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released bench is locked and runs on C1 unchanged. It judges only the
ports, and a gate that misses a load which no run looks at could pass it,
so three more checks cover the patches. A random run of C0's and C1's RTL
side by side compares every output port in every cycle. Two proofs hold
C1 to C0's RTL at the outputs and at every macro input pin in every cycle,
with each clock gate read as the enable of its flops: C1's netlist against
C0 with patch 07's lane gates, and C1 with those gates held open against C0
itself. Only the narrowed lane enables stay outside the proofs, and that
patch's assertion and the side-by-side run cover them. The equivalence
checker cannot pair registers one to one across the gates that C1 adds, so
neither of those proofs is register by register; a third proof, with open
tools, pairs every register of C1's RTL with C0's and proves each one's
next state, with the same split at the lane gates.
Sign-off also plants a fault in a C1 gate enable, each queue entry's gate
opened by the next entry's write, and the bench must catch it. The
verification plan (Stepping C1) gives the runs and checks.
