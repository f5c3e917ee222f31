Specification
=============

Function
--------

Each of the 512 queues owns a ring of descriptor slots in a buffer of 1,024
slots of 128 bits. A fetch request names a queue and one to four descriptors.
The allocator takes that many free slots, links them to the tail of the queue's
ring and sends their slot numbers to the DMA read engine as read tags, in ring
order. The engine reads the descriptors from host memory and returns them two
per beat, in any order, each with the tag and queue it was given. The return
path writes every descriptor into its slot and marks the slot landed.

A queue is ready when it holds at least one slot, its head slot has landed and
it is due. The release walker picks ready queues round-robin, reads the head
descriptor, sends it on the descriptor output with its queue number, advances
the head to the next slot in the ring and frees the old head slot. After every
release the pacing scheduler may hold the queue back for a number of steps of
a 32-slot calendar wheel. The delay comes from a 16-entry table indexed by the
queue's ring level, which the consumer reports through occupancy events.

The block releases one descriptor per cycle while four or more queues are
ready, and takes two returned descriptors per cycle during bursts. The bus
interfaces are described in the `interface <interface.rst>`__ chapter.

Units
-----

=================  ===========================================================
Module             Function
=================  ===========================================================
``dci``            Top level: ports, reset synchronizers and unit wiring.
``dci_alloc``      Fetch accept, 1,024-bit free map, two-slot find-first, tag
                   output.
``dci_list``       Head, tail and link tables, head flop array, tail parity
                   flops, append and release operations with their forwards.
``dci_retpath``    Return port, credit counter, write-queue pool, retire
                   selection and bank port arbitration.
``dci_bank``       One 128-bit bank of two 256x64 SRAM macros side by side
                   (four instances).
``dci_sched``      Per-queue pacing state, calendar wheel, ready-queue
                   arbitration.
``dci_walker``     Release pipeline, descriptor output skid, slot free.
``dci_regs``       Core-side registers and counters.
``dci_apb``        APB slave in the ``apb_clk`` domain and the request and
                   acknowledge handshake to ``dci_regs``.
wrappers           ``dci_sram_256x64``, ``dci_rf_128x64``, ``dci_clock_gate``,
                   ``dci_sync``, ``dci_reset_sync``.
=================  ===========================================================

Queue and slot state
--------------------

A slot is either free or part of exactly one queue's ring. Every slot has a
128-bit data word in the descriptor banks, a 10-bit next pointer in the link
table and four flops: free, landed, has-next and awaited. Freeing a slot sets
its free bit and clears the other three.

Every queue has a head and a tail pointer and the following flops: non-empty,
tail parity, head-landed, head has-next, armed with a 5-bit due slot, busy,
the head select bit ``head_sel``, and a 4-bit ring level. The tail pointers
live in the tail table, and the tail parity flop holds bit 0 of the tail
pointer. The head has-next bit ``head_linked`` copies the has-next bit of the
queue's head slot, so the walker reads it by queue.
The head pointer lives in the head table, or in the head flop array while
``head_sel`` is set. A queue is due while it is not armed, and busy while it is
in W2 or W3.

Allocation
----------

An accepted fetch request is held in a request queue of four entries and is
split into appends of one slot (a single) or two (a pair). A request of one
descriptor gives a single, one of two a pair, one of three a pair and a single,
and one of four two pairs. Every append produces exactly one tag transfer, with
``tag_pair`` set for a pair.

The free map is split into an even and an odd half. Each half has its own
512-bit two-level find-first (32 groups of 16) that yields its two lowest free
slots. Both levels find the free slots below each position by prefix doubling,
so the search is logarithmic in depth. Whether the lowest free slot of all is
even is decided per group: the lowest free slot of one half's group is masked
with the free slots below it in the other half's group, so no position is
encoded or compared on the way to the take. The take enables of an append meet
the map at group level. A pair takes the lowest even and the lowest odd slot,
or both from one half when the other has none. A single takes the lowest free
slot. The map is cleared in the cycle in which an append is taken, and a slot
freed by W3 can be taken in the next cycle.

The list's link check (below) arrives late in the cycle, so the take does not
wait for it. The take clears the slots from the map and counts them in
FREE_SLOTS, reserves a place in the tag FIFO, and removes the request from the
request queue with its last append. The check only decides whether the append
enters A0 in the next cycle. When it holds the append back, the append stays in
its registers and enters A0 one cycle later, in which the check can't hold
because A0 is empty. No append is taken in that cycle, so a slot that W3 frees
in the held-back cycle is taken one cycle later than otherwise.

The ring order of a pair is chosen in append stage A1 from the tail parity,
not from the tail read. For a non-empty queue and a pair of both parities,
the first slot is the one whose parity differs from the tail, so that
``link[tail] = first`` is written in link macro ``tail[0]`` and
``link[first] = second`` in the other macro. A pair for an empty queue, and a
pair of one parity, go in ascending slot order. When a pair of one parity has
the parity of the tail, both link writes fall in one macro, and A1 writes the
second link one cycle later.

To keep that cycle clear, A0 flags a pair of one parity whose parity may equal
the tail's, and the append that the allocator takes in the cycle of the flag
enters A0 one cycle later. A0 takes the queue as non-empty when A1 appends to
it in the same cycle or its non-empty bit is set, and takes the tail parity
from that append's last slot or else from the tail parity flop. A0 does not
see a W3 that empties the queue, so the free cycle is also spent when A1 then
finds the queue empty. Every other append starts in the cycle after the
previous one, also when all free slots have one parity.

Tags leave through a FIFO of four transfers. An append reserves its place in
the FIFO when it is taken, so ``tag_ready`` low never stalls an append that has
been taken. The tag of an append enters the FIFO in A1, after its slots are
linked, so the data of a slot can't return before the slot's awaited bit is
set.

A fetch request transferred in cycle 0 starts its first append in cycle 2 at
the earliest. A0 follows in cycle 3 and A1 in cycle 4, and ``tag_valid`` rises
with its tags in cycle 6.

Append pipeline
---------------

``dci_list`` performs one append per cycle in two stages.

A0
   reads ``tail[q]`` from the tail table, the non-empty bit and the tail
   parity flop of ``q``, and flags a pair whose two links may fall in one
   macro.

A1
   decides the queue's state, orders the slots, writes the links, the new
   tail and the tail parity flop, and sets the non-empty bit. The has-next
   bits of the old tail and of the first slot of a pair are set one cycle
   later (see `Has-next bits`_). A1
   sets ``head_linked[q]``, except that a single for an empty queue clears
   it. That value is registered and reaches ``head_linked[q]`` one cycle
   later, and W1 and W2 take it from the register in that cycle. An append
   to an empty queue writes no link into the old tail. It sets
   ``head_sel[q]`` and clears the head-landed bit of ``q``, and in the next
   cycle the first slot is written into ``head_new[q]`` and its awaited bit
   is set.

A1's view of queue ``q`` is taken from the first row of the following table
that applies. The tail and tail parity that A0 reads miss the write of the
append in A1 in the same cycle, so the first row supplies the one-cycle
forward between appends to one queue. The second row keeps an append from
linking into a slot that the walker frees.

=========================================================  ====================
Condition                                                   A1 uses
=========================================================  ====================
A1 appended to ``q`` in the previous cycle                 that append's last
                                                            slot as tail,
                                                            non-empty
W3 empties ``q`` in this cycle or in the previous cycle    empty
otherwise                                                  tail and non-empty
                                                            bit read by A0
=========================================================  ====================

The first row wins over a W3 that emptied ``q`` in the previous cycle, because
that W3 came before the previous append, which has already made a new head.
When A1 sets the non-empty bit and W3 clears it in the same cycle, A1 wins for
the same reason.

Head table and head flop array
------------------------------

The head table has one write port. At full release rate W3 writes a new head
into it every cycle, and appends to empty queues can arrive at one per cycle on
top of that. The heads made by those appends therefore go into a separate flop
array, ``head_new`` (512 entries of 10 bits), with the select bit ``head_sel``
for each queue. W3 is the only writer of the head table.

``head_sel[q]`` is set by A1 when it makes a new head for an empty queue. It is
cleared by every W3 of ``q``, which either writes the next head into the head
table or empties the queue. When A1 sets the bit and W3 clears it in the same
cycle, A1 wins. The entry of ``head_new`` is written one cycle after A1, off
the A1 path. The walker can't read it earlier, because the queue is not ready
before its head slot has been returned, and the tag of that slot leaves after
A1. W1 reads the head table, ``head_new[q]`` and ``head_sel[q]``, and W2
selects the head.

A fifth register file would also give a second write port, but the block keeps
to its twelve macros. An empty queue is never in W1 to W3, so the flop array
needs no forward to the walker. Each entry of the array is loaded through its
own clock gate.

Has-next bits
-------------

Each slot has a has-next bit, and each queue has the bit ``head_linked``,
which copies the has-next bit of the queue's head slot so that the walker
reads it by queue. No register file read meets the 1,024 slot bits.

Every update of the slot bits is registered and reaches the 1,024 bits one
cycle after its cause. The old tail of an append and the first slot of a pair
are set one cycle after A1, and a released slot is cleared one cycle after W3.
The sets and the clear are delayed alike, so a set and a clear of one slot
keep their order. A slot freed by W3 in cycle ``w`` is cleared at the end of
cycle ``w + 1``, and an append that takes it again reaches A1 in cycle
``w + 3`` at the earliest.

``head_linked[q]`` has two writers, and each writes one cycle after the cycle
that computes the value.

=======================  ==================  ==================  ==========================================
Writer                   Value computed      Row written         Value
=======================  ==================  ==================  ==========================================
append (A1 in ``a``)     ``a``               ``a + 1``           set, except for a single into an empty
                                                                  queue
release (W3 in ``w``)    ``w + 1`` (W4)      ``w + 2``           has-next bit of the next slot, looked up
                                                                  from the slot bits
=======================  ==================  ==================  ==========================================

When both write one queue in one cycle, the append wins, because the release
came first. The lookup in ``w + 1`` sees the slot bits as they stand after
cycle ``w``, so it includes every append that linked the next slot up to
cycle ``w - 1``. The set from an append in cycle ``w`` arrives one cycle too
late for it, so when an append to ``q`` was in A1 in cycle ``w`` the lookup
takes that append's registered value instead, which is set because the queue
is not empty after W3.

A value on its way to ``head_linked[q]`` is forwarded to the walker's readers.

==================  ==============================================  ======================================
Reader              Write not yet in the row                        Taken from
==================  ==============================================  ======================================
W1 in cycle ``c``   append in A1 in cycle ``c - 1``                 the append's registered value
W1 in cycle ``c``   release written in cycle ``c``                  the registered lookup, unless the
                                                                    append above applies
W2 in cycle ``c``   append in A1 in cycle ``c - 1``                 the append's registered value
W2 in cycle ``c``   append in A1 in cycle ``c``                     A1's value
==================  ==============================================  ======================================

After its W3 in cycle ``w`` a queue is picked again in cycle ``w + 1`` at the
earliest, as the arbiter's late request, so its next W1 is in cycle ``w + 2``,
the cycle in which the release writes the row. That W1 takes the registered
lookup. No W1 of the queue can fall in cycle ``w + 1``, when only the lookup
is known.

Return path
-----------

A return beat carries up to two descriptors, lane 0 on ``ret_data[127:0]`` and
lane 1 on ``ret_data[255:128]``, each with its tag (the slot number) and the
queue that came with that tag. The beat is held in the port registers for one
cycle, and each valid lane writes a free entry of the write-queue pool. Lane 0
uses the even entries of the pool and lane 1 the odd entries, so an entry needs
no lane select.

The pool is common to the four banks. From the cycle after an entry is
written, its bank can retire it into its two macros, one entry per bank and
cycle, except in a cycle in which the walker reads that bank. The walker always
wins the bank port. Each bank picks among its pending entries in rotation, so
no entry waits longer than one round. The pick of each bank is formed one
cycle ahead from the next state of the pool, for both outcomes of the current
write, and registered together with the macro address of the picked entry, so
the bank write address comes from a flop. The registered pick and the 128-bit
data multiplexer of each bank sit beside the pool, and one bus of 136 bits
(data and macro address) runs from the pool to each bank.

The walker registers the write of each bank (valid, macro address and queue),
and only that copy updates the slot bits and wakes queues, one cycle after the
write. Beside it the walker registers the slot's awaited bit as it will stand
one cycle after the write. In the cycle of the write it selects the slot's
awaited flop by the write's address and compares the slot with the sets and
clears of that cycle (the W4 mark, the new head, the registered writes and the
free of W3). A write of W3's next slot in W3's own cycle is registered as
awaited as well, because W4 marks that slot only afterwards. The
registered write sets the slot's landed bit. When the slot's
awaited bit is set, it also clears that bit, sets the head-landed bit of the
queue that came with the beat and is counted in ``WAKEUP_COUNT``. No queue is
ever polled. How a write meets W3's landed check of the same slot is given
under `Pipelines cycle by cycle`_.

Credits count beats. Each credit reserves one entry in each half of the pool.
A beat with one lane gives the reservation of the other half back on arrival,
and every retired entry returns to its own half. A ``ret_credit`` pulse is
registered in every cycle in which both halves hold an unreserved entry, so
the block sends at most one pulse per cycle. The pool size and the credit count
are derived under `Sizes and margins`_.

Pacing and scheduling
---------------------

A divider counts core cycles, and the wheel pointer ``WHEEL_PTR`` advances by
one slot, modulo 32, at the end of every cycle in which the count has reached
``WHEEL_GRAN``. The count then restarts at 0. For a release of queue ``q``, W1
reads the levels of the 16 queues of ``q``'s group, and W2 selects
``level[q]`` among them and reads ``d = DELAY[level[q]]`` and ``CTRL.PACE_EN``.
The 512-way level read is thus split over two stages. When ``PACE_EN`` is 0
or ``d`` is 0, ``q`` stays due. Otherwise W3 arms ``q`` with the due slot
``(WHEEL_PTR + d) mod 32``, taking the pointer of its own cycle. The sum is
formed in W2 from the pointer and the divider's step of that cycle, which give
the pointer of W3, and is registered, so the 512 due-slot rows load from a
flop. In the first cycle in which the pointer shows the due slot, the armed bit
is cleared, and ``q`` is due from the next cycle. An armed queue stays armed
while it is empty, and an append to an empty queue that is not armed leaves it
due. A queue that holds one descriptor at a time is therefore paced as strictly
as a deep one.

An occupancy event is held in the port registers for one cycle and then writes
the queue's 4-bit level. A release whose W1 comes two or more cycles after the
transfer uses the new level.

W0 picks among the ready queues with a two-level round-robin arbiter (32 groups
of 16 queues), starting after the queue it picked last. The arbiter searches
for the lowest request above the last grant and for the lowest request of all
side by side, and takes the second result only when no request lies above the
last grant. The wrap decision therefore selects only the two finished indices
and one-hot grants and stays off the 512 priority chains. A queue is ready when
its head has landed (which implies that it is non-empty), it is due and it is
not busy. The busy bit is set in W1 from the registered pick and cleared by
the queue's W3. In the cycle of W1 the queue is the last grant, which the
search above the last grant can't reach, and the search of all requests leaves
it out. A queue is therefore picked at most once in four cycles. The rows that
W3 updates (head-landed, armed, busy and the due-slot clock gates) are
selected by one-hot group and member lines that the scheduler carries from the
registered pick through W2, so no decode of the W3 queue lies in front of
them.

The queue whose head-landed bit W4 sets in the same cycle (see `Release
walker`_) is not in the ready vector that the searches use, because that
result comes late in the cycle. It is a late request of the arbiter instead.
The queue was due at its pick, only its own W3 can have armed it since, and
that W3 cleared its busy bit, so the request stands unless that W3 armed it.
The late request wins when no ready
queue lies after the last grant and before it in round-robin order. That test
is made beside the searches from two 512-bit interval masks, and the late
result then only selects between the searches' grant and the late queue. The
grant is the one that a single search over all ready queues would give.

Both interval masks are formed from registers, so no compare of a queue number
lies in front of the searches or the late request. The scheduler registers the
W3 queue, one cycle before it becomes the late request, as a one-hot group and
member together with masks of the groups and of the members below it. A queue
lies before the late queue when its group is below, or its group is the late
queue's and its member is below. The last grant is kept in the same form, with
masks of the groups and members above it. The searches use the mask after the
last grant directly. The test ORs the ready queues inside the interval and
outside it separately, and whether the late queue lies after the last grant
selects between the two results.

W0 registers the pick three times: as the binary queue number, as a one-hot
group grant of 32 bits and as a one-hot member grant of 16 bits. The member
grant is the OR over the groups of the one-hot grant, so both one-hot forms
are as deep as the binary one. The masks above the grant are formed beside the
one-hot grants from the searches' prefix ORs and load the last grant with them.

Release walker
--------------

``dci_walker`` has five stages, none of which can stall after W0.

W0
   picks a ready queue ``q`` in the scheduler and registers it. It picks only
   while the output skid has more free entries than there are descriptors in
   W1 to W4.

W1
   reads ``head[q]`` from the head table and ``head_new[q]``, ``head_sel[q]``
   and ``head_linked[q]`` from the flops. The flop arrays are read through
   AND-OR trees on the one-hot picks, first by group and then by member, so
   no decode of the binary queue number lies on these reads.

W2
   selects the head ``h`` and reads ``link[h]``. The register file returns
   the word as it was before a write in the same cycle, so an A1 that writes
   ``link[h]`` in this cycle is registered and compared in W3.

W3
   reads the bank of ``h``. It takes the has-next bit of ``h`` from
   ``head_linked[q]`` as W1 and W2 read it with the forwards listed under
   `Has-next bits`_. It sets the free bit of ``h`` and clears its landed
   bit. When ``h`` has a next slot, W3 writes it into the head table and
   checks whether it has landed. W3 clears the head-landed bit of ``q`` in
   either case, and when ``h`` has no next slot it also clears the non-empty
   bit. W3 clears ``head_sel[q]`` and the busy bit and reschedules ``q`` as
   described under `Pacing and scheduling`_. W3 is the release cycle.

W4
   puts the descriptor into the output register or the skid. When ``h`` had
   a next slot, W4 marks it awaited, sets the head-landed bit of ``q`` if it
   has landed, and looks up the has-next bit of the next slot, which reaches
   ``head_linked[q]`` one cycle later as described under `Has-next bits`_.
   The value of an A1 that appended to ``q`` in W3's or W4's cycle wins,
   because that append links the new head itself.

W3 registers the next slot and its landed check for W4, so that the register
file read of W3 reaches neither the 512 head-landed bits nor the 1,024 awaited
bits, and the has-next lookup of W4 starts from a register. The check is
registered in parts. The walker registers the landed lookup of the link read
before its last OR, as 32 terms of one bit for each value of the lower five
slot bits, and the match against the registered bank writes. The scheduler
registers whether that lookup applies (a valid W3 with a next slot that was
not forwarded), the whole check of a forwarded link and the decoded queue.
The landed lookup of a forwarded link starts from the link write of the
previous cycle, which the list registers for each link table both as a slot
number and as one-hot halves of 32 bits. W3 looks up the slots of both tables
and selects the result of the table that holds the link of ``h``.
W4 completes the check and sets the head-landed bit of ``q``. W0 sees that set
in the same cycle as the arbiter's late request, so the queue can be picked in
the cycle after its W3. The bank is read from the
registered head in W3, so that the head table read of W2 reaches only the link
tables and the bank port arbitration starts from flops.

The awaited bit is set whether or not the slot has landed, to keep the
1,024-way landed lookup off the 1,024 awaited bits. The extra mark does no
harm, because a landed slot is not written again before its release clears the
bit, so it never matches a bank write and is never counted.

The output skid holds six descriptors, five entries behind the output
register that drives ``desc_valid``, ``desc_queue`` and ``desc_data``. The
output register loads in every cycle in which it is empty or
``desc_ready`` is high, from the oldest skid entry or else from W4. The skid
count that W0 uses is registered, so W0 sees a transfer one cycle after it
happens. The depth is derived under `Sizes and margins`_.

Registers and APB bridge
------------------------

``dci_regs`` sits in the core domain. It holds CTRL, WHEEL_GRAN, the
level-to-delay table of 16 entries of 5 bits and the five counters, and it
registers the STATUS fields and the counted events from the units for one
cycle. ``dci_apb`` runs on ``apb_clk`` and talks to ``dci_regs`` through a
four-phase level handshake.

The bridge samples the APB inputs in port registers. It starts an access when
it is idle, the sampled ``apb_psel`` is high, its synchronized acknowledge is
low and two APB cycles have passed since its own reset. It then loads its holding registers (direction, word address, write
data) and raises the request. The core synchronizes the request, captures the
holding registers into its own flops one cycle later, performs the access in
the next cycle, loads its response registers and raises the acknowledge in the
same edge. It holds the acknowledge until the synchronized request is low. On
the synchronized acknowledge the bridge drops the request, loads
``apb_prdata`` and ``apb_pslverr`` and raises ``apb_pready`` for one APB cycle.
One blank cycle follows, because the port registers still show the finished
access. The holding and response registers have no reset and change only when
the request or the acknowledge rises.

Each side resets only its own flops, and none of the three synchronizers takes
a reset, so after either reset they show the other side's true level at once.
A request that the bridge reset drops may already have been taken by the core,
and its acknowledge can still be inside the synchronizer when that reset ends.
The bridge therefore starts no access in the first two APB cycles after its
reset, so that the acknowledge shows and falls before the next request rises
and is never taken for the next access.
An access that starts while the synchronized core-in-reset flag is set is
answered at once with an error and raises no request. A core reset does not
end a waiting request. After its reset the core performs a request only after
it has seen the request low. A request that is still high 63 cycles after the
core leaves reset was raised before the reset and may have been performed, so
the core answers it with an error and no effect. The wait also keeps the
response registers still while the bridge may still be sampling an
acknowledge given just before the reset.

The handshake rests on two ratios of the clock periods, which hold at 1.25 ns
and 10 ns and must be checked again if either changes. The core raises the
acknowledge within 5 core cycles of the request rising, well inside one APB
cycle, and drops it within 4 core cycles of the request falling, inside the
bridge's hold-off of two APB cycles after its reset. The 63 core cycles (78.75 ns) exceed the three APB cycles (30 ns) in
which the bridge may still sample an acknowledge. No functional APB traffic is
expected in scan shift.

Pipelines cycle by cycle
------------------------

The return-to-release path without contention runs as follows. Cycle 0 is the
cycle in which the beat is held in the return port registers.

=====  ==================  ====================================================
Cycle  Stage               Action
=====  ==================  ====================================================
0      return port         Each valid lane writes a pool entry.
1      retire              Bank write of slot ``s``.
2      registered write    Landed bit set, the awaited match sets the
                           head-landed bit of the queue.
3      W0                  The queue is picked.
4      W1                  Head table and head flop array are read.
5      W2                  Link read of the head.
6      W3                  Bank read, head update, slot free, reschedule.
7      W4                  Descriptor into the output register.
8      output              ``desc_valid`` is high with the descriptor.
=====  ==================  ====================================================

A bank write of slot ``s`` in cycle ``b`` meets W3's check of ``s`` as the
next head in cycle ``w`` in the following ways. W3 compares the next head with
the landed bits and with the registered writes, which hold the bank writes of
cycle ``w - 1``. The last column assumes that the queue is due.

================  =============================================  ===========
Bank write        Outcome                                        Ready from
================  =============================================  ===========
``b <= w - 2``    The landed bit is set, and W3 sets the         ``w + 1``
                  head-landed bit.
``b = w - 1``     W3 finds the registered write and sets the     ``w + 1``
                  head-landed bit. The write is not counted as
                  a wake-up.
``b = w``         W3 compares the write with its next slot and   ``w + 2``
                  registers the match with the write, so the
                  registered write in ``w + 1`` wakes the
                  queue, and the write is counted in
                  ``WAKEUP_COUNT``.
``b >= w + 1``    The awaited bit, set in ``w + 1``, wakes the   ``b + 2``
                  queue one cycle after the write.
================  =============================================  ===========

A head that lands in or around the cycle of the check is therefore never
missed.

An append and a release of one queue meet in the following ways. The queue
holds only slot ``h``, W3 releases ``h`` in cycle ``w`` and the append's A1
runs in cycle ``a``.

=========  ==================================================================
``a - w``  Outcome
=========  ==================================================================
-2         A1 writes ``link[h]``. W2 in ``w - 1`` reads the link and takes
           the has-next value from A1's registered value, and W3 makes the
           appended slot the new head.
-1         A1 writes ``link[h]`` in W2's cycle. W2 takes A1's has-next value,
           W3 takes the link from the registered link write, and W3 makes
           the appended slot the new head.
0          A1 sees the emptying W3 of the same cycle, writes no link into
           ``h`` and makes a new head in ``head_new``. Its set of
           ``head_sel`` and of the non-empty bit wins over W3's clear.
+1         As for 0, from the emptying W3 of the previous cycle.
+2         A0 has read the cleared non-empty bit, so A1 makes a new head.
=========  ==================================================================

A fetch of three or four descriptors gives two appends, which can run in
consecutive cycles. When W3 empties the queue in the cycle of the first one,
the first makes a new head and the second follows from it through the first row
of A1's table.

Memories
--------

======================  ============================  =====  ==============================================
Use                     Macro                         Count  Organization
======================  ============================  =====  ==============================================
descriptor buffer       ``fakeram_256x64``            8      bank ``slot[1:0]``, address ``slot[9:2]``,
                        (single port)                        low macro bits 63:0, high macro bits 127:64,
                                                             common address and enables
head table              ``fakeregfile_128x64``        1      queue ``q`` in word ``q[8:2]``, 16-bit field
                        (one read, one write port)           ``q[1:0]`` (10 bits used), written with
                                                             ``wmask_in``
tail table              ``fakeregfile_128x64``        1      as the head table
link table              ``fakeregfile_128x64``        2      next pointer of slot ``s`` in macro ``s[0]``,
                                                             word ``s[9:3]``, field ``s[2:1]``
======================  ============================  =====  ==============================================

An SRAM read presents ``rd_out`` after the clock edge that follows ``ce_in``
with ``we_in`` low, and a write takes ``ce_in`` and ``we_in`` together. The
register files run on ``clk`` for both ports. A register file read returns the
word as it was before a write in the same cycle. Simulation uses the project's
behavioural models of both macros, which have exactly the pins of the kit's
views. The kit's 256x128 SRAM view is removed from a run-time copy of the
platform before synthesis, and no netlist or database refers to it.

The flop state is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - State
     - Flops
   * - per slot: free, landed, has-next, awaited
     - 4,096
   * - per queue: non-empty, tail parity, head-landed, head has-next,
       armed, busy, head select, due slot (5), level (4)
     - 8,192
   * - head flop array
     - 5,120
   * - write-queue pool (14 entries at the default depth, each 147 bits and a
       valid bit)
     - 2,072
   * - registered bank writes in the walker (valid, macro address, queue
       and awaited bit of each bank)
     - 76
   * - port registers, output skid, tag FIFO, request queue
     - about 1,200
   * - pipelines, arbiters, registers, APB bridge
     - about 1,250

The synthesized total is given under `Floorplan`_. It changes by 592 flops
for every step of ``WRQ_DEPTH``.

Clocks, resets and modes
------------------------

The core clock ``clk`` has a period of 1.25 ns and clocks everything but the
APB bridge. ``apb_clk`` has a period of 10 ns and is asynchronous to ``clk``.
Setup uncertainty is 35 ps and hold uncertainty 10 ps in every mode.

=========  ===========  =============  =========  =========
Mode       ``scan_en``  ``scan_mode``  ``clk``    ``apb_clk``
=========  ===========  =============  =========  =========
``func``   0            0              1.25 ns    10 ns
``shift``  1            1              10 ns      10 ns
=========  ===========  =============  =========  =========

Both resets are active low and asynchronous at the port, and are synchronized
in their own domain by ``dci_reset_sync``. Every flop has a synchronous reset or
none, since the ASAP7 scan flops have no asynchronous reset. The core
synchronizer has three flops. The port registers take their reset from the
second flop, all other core logic from the third, so the port registers enter
reset one cycle before the logic. The ready and valid output registers and
``ret_credit`` stay in reset through the last cycle of the logic reset, so they
rise one cycle after the logic leaves reset at the earliest, and no value
computed from state before a one-cycle reset reaches a port. ``ret_enable``
takes the second flop alone and is high exactly while the logic is out of
reset. The first flop never drives logic, because its output may be
metastable. The APB synchronizer has two flops.

Full scan uses 16 chains. No chain mixes clock domains, the APB-domain flops
form a chain of their own, and no chain ends on the first flop of one of the
five synchronizers (three ``dci_sync``, two ``dci_reset_sync``). The scan
ports are present in the RTL with ``scan_out`` tied low, and the chains are
stitched by location after global placement. Clock gates are ICG cells behind
``dci_clock_gate`` with the test enable on ``scan_mode``.

Once the clock tree is built, each chain is re-ordered so that the flops of one
clock leaf net follow one another, and so do the leaves of one parent net. The
groups keep the order of their first flops in the stitched chain, and a chain
keeps its flops, its ports, its clock and its first and last flop. The stitch
writes ``scan_chains.txt``, which the checks of the global placement read, and
the tree stage writes ``scan_chains_cts.txt``, which the shift simulation of
the routed block reads.

Sizes and margins
-----------------

Write-queue pool and credits
   The depth parameter ``WRQ_DEPTH`` of ``dci`` sets the length of the return
   burst that the block must take at full rate, and the pool and the credits
   follow from it. In the worst burst every lane targets one bank that the
   walker is not reading. Two entries arrive per beat and the bank retires one
   per cycle, so a credit comes back every second cycle and the burst at two
   descriptors per cycle is bounded by the credits in hand. The credit loop
   ``L`` counts the cycles from the retire that frees the second entry of a
   pair to the cycle in which the beat bought with the resulting pulse is held
   in the return port registers. ``E`` is the engine's turnaround from the
   pulse to its beat.

   =============  ==================================================
   Cycle          Event
   =============  ==================================================
   ``c``          bank write, entry freed at the end of the cycle
   ``c + 1``      pulse granted, ``ret_credit`` register set
   ``c + 2``      ``ret_credit`` high at the port
   ``c + 2 + E``  the engine drives the beat
   ``c + 3 + E``  the beat is held in the return port registers
   =============  ==================================================

   So ``L = 3 + E``. The design allows ``E = 2`` (the engine registers the
   pulse and then drives the beat from a register), so ``L = 5``.

   With ``C`` credits in hand at the start, the beats arrive back to back for
   ``B = 2C - L - 1`` beats. A burst of ``4 * WRQ_DEPTH`` beats therefore
   needs ``C >= (4 * WRQ_DEPTH + L + 1) / 2``, which gives
   ``C = 2 * WRQ_DEPTH + 3`` credits. Each credit reserves one entry in each
   half of the pool, so the pool holds ``P = 2C = 4 * WRQ_DEPTH + 6``
   entries. An engine with ``E = 1`` gets one beat more.

   ===========  =======  ====  ==================  ==================
   WRQ_DEPTH    Credits  Pool  Burst at ``E = 2``  Burst at ``E = 1``
   ===========  =======  ====  ==================  ==================
   2 (default)  7        14    8                   9
   3            9        18    12                  13
   4            11       22    16                  17
   5            13       26    20                  21
   6            15       30    24                  25
   ===========  =======  ====  ==================  ==================

   The testbench engine uses a pulse in the next cycle (``E = 1``). Its
   ``burst`` run measured 9 beats at the default depth (``burst_beats``) and
   requires ``4 * WRQ_DEPTH``.

   ``STATUS.CREDITS`` has 5 bits and holds the 15 credits of the largest
   depth. With the lanes spread over the banks, a pair retires in the cycle
   after its beat and one beat per cycle is sustained from ``L + 1`` credits,
   well inside ``C``.

Output skid
   W1 to W4 can't stall, and W0 decides from the registered skid count, which
   shows a transfer one cycle after it happens. In the cycle in which
   ``desc_ready`` falls, the output register holds one descriptor, W1 to W4
   hold four, and W0 picks a fifth on the count of the previous cycle. W4
   pushes one of them into the skid in that cycle, so from the next cycle W0
   sees two held and four in flight and stops. All six must be held, so the
   skid has six entries, the output register included. While ``desc_ready``
   is high, the count shows one descriptor held and four in W1 to W4, so five
   free entries outnumber four and W0 picks every cycle.

Head flop array
   512 entries of 10 bits plus 512 select bits, 5,632 flops. W1 reads one
   entry through AND-OR trees on the one-hot group and member picks. One entry per cycle is
   written, one cycle after its A1, through a per-queue clock gate.

Release latency
   A beat held in the port registers in cycle 0 that completes the head of a
   due queue takes one cycle to its bank write and one more to the registered
   write that wakes the queue. The five walker stages and the output register
   follow, so without contention the descriptor is on ``desc_valid`` in cycle
   8, as under `Pipelines cycle by cycle`_. The bound of 10 cycles leaves a
   margin of two.

Release rate
   A queue is excluded from W0 while it is in W1 to W3, so one queue releases at
   most one descriptor in four cycles. With four or more ready queues and
   ``desc_ready`` high, W0 finds a queue in every cycle and the block releases
   one descriptor per cycle (800 million per second).

Models
------

The append and release operations and the message protocol around them are
model-checked in Murphi (``make model``) at two queues and four slots. The
`models <models.rst>`__ chapter describes both models, what they check and
leave out, and their results. Both pass for the design as specified. Each rule
above was also turned off in a variant of its model, and every variant ends in
a counterexample. A testbench run fails with the same rule removed from the
RTL, except for ``pipeline_relink_before_append``. Its case (an append to a
queue of two slots in the cycle in which W3 releases the first) is driven at
the ports by ``+test=relink_append``, but the RTL with that rule removed has not
been run since that test was added. Every earlier run passed without the rule.

======================================  ======================
Variant                                 Testbench run
======================================  ======================
``protocol_no_give_back``               ``+test=single``
``protocol_engine_keeps_tags``          ``+test=core_reset``
``pipeline_no_append_forward``          ``+test=list``
``pipeline_empty_before_append``        ``+test=list``
``pipeline_no_same_cycle_empty``        ``+test=list``
``pipeline_no_previous_cycle_empty``    ``+test=list``
``pipeline_no_link_forward``            ``+test=list``
``pipeline_no_land_bypass``             ``+test=latency``
``pipeline_w3_clear_wins``              ``+test=list``
``pipeline_no_linked_forward``          ``+test=list``
``pipeline_no_relink_forward``          ``+test=list``
``pipeline_relink_before_append``       ``+test=relink_append``
                                        (not run without
                                        the rule)
``pipeline_no_next_write``              ``+test=latency``
``pipeline_head_buffer``                ``+test=list``
======================================  ======================

Writing the models settled the following points, which the sections above
already follow. A pair for an empty queue, and a pair of one parity, go in
ascending slot order. The tag FIFO entry is reserved when the append is taken and
written in A1, because the ring order is known only there. W3 takes the link
value from a link write of W2's cycle, including the second write of a
two-cycle append, and W2 takes the has-next value of an append in W1's or W2's
cycle. The has-next sets of an append and the clear of a released slot are
delayed together, the has-next lookup of W4 takes the value of an append in
W3's cycle, and W1 takes the looked-up value on its way to ``head_linked``.
When W3 empties a queue and A1 appends
to it in the same cycle, A1 wins on the non-empty, head select, head-landed and
awaited bits. A bank write can't meet A1's awaited set for a new head, because
the tag leaves after A1. The engine must send no beat in a cycle in which
``ret_enable`` is low, which the return port relies on to take a core reset as
atomic.

Verification
------------

The testbench ``dci_tb`` drives the block from a DMA engine model, an APB
master and queued fetch and occupancy requests, and checks every port against
a reference model of the rings. The model checks the data and ring order of
every released descriptor, the slots of every tag against the allocation rules,
the pacing of every release against the wheel, and the registers and counters.
Every valid output must hold its payload until its transfer, and no port may
accept a transfer while the logic behind it is in reset. A run fails when any
check fails, and it stops after ten errors or when no transfer happens for
4,000 cycles with descriptors outstanding.

Sign-off runs the testbench once for each of the twelve entries of
``design.json``. An entry that names several tests, separated by commas, runs
them one after another in one simulation from one reset. The twelve runs must
take less than 40 s of simulation together.

==========================================  ====================================================
Run                                         Checks
==========================================  ====================================================
``+test=order +seed=1``                     Round-robin order over all queues and over one queue
                                            per group, lone queues released four cycles apart,
                                            late heads, then ring order under random returns,
                                            lanes, delays and backpressure.
``+test=latency,head_landing +seed=2``      Release latency (``release_latency_cycles``), then
                                            the next head written around its head's release.
``+test=workload +seed=3``                  Release rate with many deep queues and with exactly
                                            four (``release_permille``,
                                            ``four_queue_permille``).
``+test=burst,relink_append +seed=4``       Two-lane burst into one bank (``burst_beats``), bank
                                            rotation, then an append in the release cycle of the
                                            head before the tail.
``+test=single,slot_reuse +seed=5``         Single-lane beats, many more than the pool holds,
                                            then slots taken again a few cycles after their
                                            release.
``+test=backpressure,walk_relink +seed=6``  ``desc_ready`` and ``tag_ready`` low at full rate
                                            (``recovery_permille``), then the walker back on a
                                            queue whose tail has become its head.
``+test=pacing +seed=7``                    Release spacing against the level-to-delay table.
``+test=registers +seed=8``                 Reset values, read and write, unmapped addresses,
                                            counters, wake-ups and the wheel pointer rate.
``+test=core_reset +seed=9``                Core resets alone in mid-traffic, of one to many
                                            cycles, with accesses and transfers waiting.
``+test=apb_reset,late_order +seed=10``     APB reset alone, abandoning an access, and an access
                                            in the first cycle after it, then one-edge resets
                                            just after an access's setup, at eight phases of
                                            ``apb_clk`` against ``clk``, with the completion edge
                                            of the next access checked. Then five queues of one
                                            group taking turns, in every group.
``+test=list,tail_append +seed=11``         List cases around a release (``append_permille``,
                                            ``refill_permille``) and every slot ending a ring,
                                            then appends around the release of a queue's only
                                            descriptor.
``+test=parity +seed=12``                   Free map drained to one parity
                                            (``pair_slot_permille``,
                                            ``parity_slot_permille``) and held-back pairs.
==========================================  ====================================================

In ``late_order`` five queues of one group (members 0 to 4) take turns with
all their descriptors landed. In the cycle after the pick of each queue the
late request of the arbiter is the queue two places after it, and the queue one
place after it is the only ready queue between the last grant and the late
queue, so it must be picked first. From the ninth release of each group on,
the run fails when a release passes over a queue that still holds three or more
descriptors.

The hazard tests (``head_landing``, ``walk_relink``, ``tail_append``,
``slot_reuse`` and ``relink_append``) infer the stage cycles of every slot from
the ports while ``tag_ready`` and ``desc_ready`` stay high. A1 is then two
cycles before the tag transfer and W3 two cycles before the descriptor
transfer, as given under `Allocation`_ and `Pipelines cycle by cycle`_. A lane
held in the return port registers is written to its bank one cycle later when
no other entry of that bank is pending and the walker does not read it, and
otherwise its write cycle counts as not known exactly. The tracking stops with
an error when either ready falls or the core is reset. Each test counts the
cases that it reaches in its windows and fails below the least count of the
following table. While a queue is alone in the block, each of its releases
must also fall in exactly the cycle that the landing table under `Pipelines
cycle by cycle`_ gives.

=================  =============================================================  =====  =======
Test               Window                                                         Least  Reached
=================  =============================================================  =====  =======
``head_landing``   next head written -2 to +2 cycles from its head's release,     10     10
                   one-lane and two-lane beats (ten windows)
``walk_relink``    W2 of the queue 3, 4 and 5 cycles after the release that       20     31
                   leaves its tail as head, with and without the tail's
                   successor appended meanwhile (six windows)
``walk_relink``    releases of a lone queue checked against the landing table     30     52
``tail_append``    single and pair appended -2 to +2 cycles from the release of   8      8
                   the queue's only descriptor (ten windows)
``tail_append``    appends to one queue in consecutive cycles                     20     39
``tail_append``    second append after a first in or after the emptying release   10     39
``tail_append``    pair appended behind an even and an odd tail before its        4      14
                   release (two windows)
``slot_reuse``     slot appended 3, 4 and 5 cycles after its release (three       20     144
                   windows)
``slot_reuse``     has-next bit set within 8 cycles of its slot's release         50     1198
``slot_reuse``     has-next bit cleared within 3 cycles of being set              10     22
``relink_append``  single and pair appended behind an even and an odd tail, A1    10     10
                   in the release cycle of the head before the tail, with
                   nothing appended before the tail leaves (four windows)
=================  =============================================================  =====  =======

The last column gives the fewest hits of any window of the row in the
sign-off bench run of commit b471758. The trials of ``head_landing``,
``tail_append`` and ``relink_append`` stop as soon as every window that they
steer has its least count, so those windows reach it exactly.
``head_landing`` also reads ``WAKEUP_COUNT``, which must count the head's
write of every trial and the next head's write only when it falls in the
release cycle or later. Without the lookup's forward of an append in W3's
cycle (see `Has-next bits`_) the release of the tail would empty the queue,
and ``relink_append`` would fail on the appended descriptors, which are never
released.

Floorplan
---------

The macros take 6,742 um2 (eight ``fakeram_256x64`` of 16.72 x 42 um, four
``fakeregfile_128x64`` of 8.36 x 33.6 um). The cell area was first estimated
from the flop count and the kit's cell sizes (``SDFHx1`` 1.35 x 0.27 um,
``ICGx1`` 0.97 x 0.27 um), with about 0.12 um2 for the average other cell.
The synthesis column is a flat Yosys synthesis of commit f3df61c at the
default ``WRQ_DEPTH`` of 2, mapped by ABC to the RVT and LVT cells at 1,000 ps
without timing repair, with the outline computed as the flow does. Run r03
took the RTL of commit 2b85952 at the same depth through the flow's own
synthesis and placement, run r08 the frozen RTL of commit e2c5088, and run
r10 the RTL of commit 71cc187, changed after the freeze within the fixed
outline.
Flops are counted as the scan flops that replace them before placement, and
the core area includes the macros.

==================  ============  ==================  ==================  ==================  ==================
Item                Estimate      Synthesis f3df61c   Run r03             Run r08, frozen     Run r10
==================  ============  ==================  ==================  ==================  ==================
cells               61,100        106,473             113,387             129,827             127,225
flops               21,500        20,954              21,079              21,988              22,131
clock gates         1,600         1,560               not counted         not counted         1,561
cell area           12,800 um2    16,330 um2          16,409 um2          18,361 um2          18,280 um2
core area           37,600 um2    44,370 um2          44,920 um2          49,115 um2          49,115 um2
core outline        229 x 164 um  249 x 178 um        250.56 x 179.28 um  261.36 x 187.92 um  261.36 x 187.92 um
utilization         52%           52%                 52%                 52%                 50.9%
==================  ============  ==================  ==================  ==================  ==================

Cell counts are those after synthesis. The other cells of run r03 number
83,959 at about 0.10 um2 on average, more than twice the estimate, because the
per-slot and per-queue update and match logic is larger than planned. The
frozen RTL adds about 2,000 um2 for the prefix searches of the find-two and
the arbiter, the per-queue head has-next bits and the fifth walker stage.

The block is planned at 130,000 cells, from the flat synthesis of the flow at
the smallest accepted ``WRQ_DEPTH`` of 2, which gives 128,445 cells with
22,428 flops (RTL of commit e3a9df2, as in run r13). The table below gives the
cells of each unit. It is written by ``make cells-by-unit``, which repeats the
synthesis of ``flow/synth.tcl`` with the same cells and settings but keeps
every unit as a module of its own, so that each cell belongs to one unit. The
last column counts the flops of the flow's flat netlist by unit from their
names. The top level holds the two reset synchronizers, the port buffers and
the tie cell. The eight ``fakeram_256x64`` macros belong to the banks and the
four ``fakeregfile_128x64`` to ``dci_list``. The script fails when a unit is
missing or when the counts by unit do not add up to the totals of the netlist
that they come from.

.. written by scripts/cells_by_unit (make cells-by-unit) from the RTL of commit e3a9df2
   and the synthesis settings of commit c61dd3e

=======================  ======  ===========  ===========  ======  ============  ===========
Unit                     Flops   Clock gates  Other cells  Macros  Cells         Flops, flat
=======================  ======  ===========  ===========  ======  ============  ===========
``dci_list``             8,582   512          23,055       4       32,153        8,571
``dci_sched``            6,566   1,024        31,787       0       39,377        6,577
``dci_walker``           3,058   6            17,548       0       20,612        3,001
``dci_retpath``          2,456   14           9,168        0       11,638        2,456
``dci_alloc``            1,355   5            25,712       0       27,072        1,355
``dci_bank`` (four)      0       0            100          8       108           0
``dci_regs``             357     0            2,007        0       2,364         362
``dci_apb``              132     0            390          0       522           100
top level                5       0            24           0       29            5
flops without a name                                                             1
total, by unit           22,511  1,561        109,791      12      133,875       22,428
flat synthesis           22,428                                    128,445
estimate, requirements                                             about 49,000
estimate, specification  21,500  1,600                             61,100
=======================  ======  ===========  ===========  ======  ============  ===========

.. end of the table written by scripts/cells_by_unit

The hierarchical synthesis has 5,430 cells and 83 flops more than the flat
one, because the flat synthesis optimizes across the unit ports and ABC maps
each unit without the logic on the other side of its ports. The flat synthesis
removes 32 flops of APB write data, the upper 16 bits of the bridge's capture
and holding registers, which ``dci_regs`` never reads. The other 51 are flops
that the flat synthesis finds unread, constant or equal to another flop across
a unit port. In the flat netlist a flop at a unit's output port is named after
the net on either side of the port, so the flat column moves some flops
between units. The walker's 36 registered wake-up queue bits, for instance,
are named there after the input of the scheduler's wake-up decoder. One flop
of the flat netlist has no name.

Most of the cells hold or serve per-slot and per-queue state.

* ``dci_list`` holds the head flop array of 512 rows of 10 bits (5,120 flops,
  with a clock gate for each row), the 1,024 slot has-next bits and, for each
  queue, the non-empty, tail parity, head select and head has-next bits.
* ``dci_sched`` holds the calendar wheel as a 5-bit due slot and an armed bit
  for each queue, and the 4-bit ring level and the busy and head-landed bits
  of each queue. The ring level and the due slot of each queue have a clock
  gate each. The unit also contains the 512-way round-robin arbiter.
* ``dci_walker`` holds the 1,024 slot landed bits, the 1,024 awaited bits and
  the five-entry output skid (685 flops).
* ``dci_retpath`` holds the write-queue pool of 14 entries of 147 bits (2,058
  flops) and the registered return beat.
* ``dci_alloc`` holds the 1,024-bit free map with the two-level find-two of
  each half, and the request and tag queues.

Per-slot and per-queue state and the head flop array make 17,408 of the 22,428
flops: four bits for each of the 1,024 slots, 16 bits for each of the 512
queues and the 5,120 flops of the head flop array. The requirements give about
49,000 cells, of which the flops and clock gates of the synthesis alone would
take 23,989, leaving about 25,000 for the logic that takes 104,444 cells in
the flat netlist. The estimate of this specification counts the state and the
head flop array, and its 21,500 flops and 1,600 clock gates are close to the
synthesis, but it puts the other cells at about 38,000. Every per-slot and
per-queue bit has its own set and clear decode and feeds a 1,024-way or
512-way select, so ``dci_list``, ``dci_sched`` and ``dci_walker`` have between
2.7 and 5.7 other cells per flop. The find-two searches of the allocator add
about 25,700 other cells for 1,355 flops.

The outline was fixed at RTL freeze from the synthesized area of the frozen
RTL at 52% utilization and an aspect ratio of 1.4. The core is 261.36 x
187.92 um and the die, with a margin of 1.08 um, 263.52 x 190.08 um. The flow
no longer computes the outline and reports the utilization that the
synthesized area gives in it. After the freeze the RTL changes only for a
reason from a run report, a review finding or a failing test.

The placement follows the data flow.

* The eight descriptor macros stand in one row across the upper middle, as four
  bank pairs. In each pair one macro is mirrored about the vertical axis, so
  that both pin edges face one channel that carries the bank's address, enables
  and both data halves.
* The return registers, the write-queue pool and its four retire multiplexers
  lie in the band between the north edge and the macro row. One 136-bit bus
  runs from each retire multiplexer down to its pair's channel, so about 550
  nets cross any vertical cut of the band.
* The bank read multiplexer and the output skid lie under the macro row and
  feed the south pins.
* The four register files lie in one row centred below the macro row, with the
  tail and link macros side by side, because the A1 forward runs from the tail
  read to the tail link write in either link macro in one cycle. The walker,
  which reads the head and link files, then lies between the banks that it
  addresses and the scheduler that takes its W4 terms. Up to run r17 the row
  stood in the west half. In run r15 sign-off's worst path, the link read into
  the W4 terms (-421.7 ps), ran back and forth over the north-west with five
  repeaters (about 250 ps) on one of its nets. The allocator and the
  free map lie in the north-west, between the fetch pins and the tag pins.
* The scheduler's per-queue state and the head flop array fill the lower
  middle, next to the walker and the occupancy pins. The APB bridge and the
  registers lie at the east edge.
* All macro pins are on the macros' left edge on M4. Every macro input needs
  about 50 ps of hold buffering, and the channels leave room for it.

The pins lie on the edges given in the `interface <interface.rst>`__ chapter,
with the DMA side on the north edge, the fetch requests on the west edge, the
consumer side on the south edge and the APB on the east edge. Each interface
has a span of its edge, and its pins are spread evenly over that span rather
than packed at the least pitch. They are placed in name order at the
floorplan, and after a first global placement they are ordered along the span
by the mean position of the cells on their nets, so that each bit enters near
the logic that takes it.

Signals route on M1 to M7. Every third M7 track over the whole block is
reserved for the chip's buses. Those tracks carry a routing blockage in the
database and are left free in the LEF abstract, and a project script checks
that the routed block has no M7 shape on them. The power grid uses M1 and M2
rails, M5 and M6 straps (M5 over the macros' M4 supply pins) and an M8 and M9
mesh of 1.6 um straps at a pitch of 10.8 um. The via stacks from M6 to M8 are
placed only on M7 tracks that are not reserved.

Each M5 strap lands a via stack from M2 to M5 on every rail of its supply,
and every stack takes M3 and M4 tracks and gives M2 wires line ends to keep
clear of. The M5 pitch is therefore set by the drop budget rather than by the
narrowest row. At the stated power the rails carry about 1.6 uA per um, and
M1 and M2 together have about 27 ohm per um, so a rail between two straps of
its supply L apart drops i r L\ :sup:`2` / 8, which is 0.6 mV (0.09% of VDD) at
10.8 um. The M5 pitch is 10.8 um, which gives 16,271 stacks from M2 to M5
against the 54,598 of the 2.7 um pitch used up to run r17. A row segment or
macro narrower than the pitch that the regular straps miss gets a VDD and VSS
pair of its own, and the flow stops if any row segment or macro lacks either
supply on M5.
Static IR drop must stay within 3% per rail with 3.0 mW for every 256x64 macro
and 2.0 mW for every 128x64 macro.

Clocking
--------

The core clock tree is built by CTS from the ``clk`` pin on the west edge. The
macro clock pins are taken off the tree before CTS and are hung on the register
tree afterwards. Each gets a buffer of its own beside the macro, driven from the
net above the nearest leaf that drives flops and passes no clock gate. On a
leaf with about 20 flops a macro was clocked 50 to 120 ps after the flops
around it (run r15), which both delayed its read data and made the hold of its
inputs harder. The ``apb_clk`` tree serves only the
bridge at the east edge. Port budgets count from the mean clock arrival at
the port registers, so the SDC is read again once the tree is built. Every
register on a port path of ``clk`` must be clocked within 62.5 ps (5% of the
period) of that mean. In one tree with the other 21,000 flops the ``ret_data``
beat registers came 87.4 ps after the mean in run r15. Before the tree is
built, the ungated port registers of each edge are therefore moved behind a
buffer of their own, so that the tree builder gives each edge a subtree and
balances its insertion delay against the rest.

The tree has a ``BUFx16f`` root and ``BUFx4``, ``BUFx8`` and ``BUFx12f``
buffers, and the sinks are clustered by 20 within 40 um. The clock wires are
estimated on M5, which has 19 ohm/um against the 51 ohm/um of the platform's
clock estimate. In run r05 the core clock arrived at its flops and macros
between 413 and 584 ps at SS on placement parasitics, and the APB clock between
76 and 97 ps.

The spread of 171 ps makes many short paths fail hold. A chain link fails
chiefly where the clock paths of its two flops join above the parent net of
their leaves, so the chains are re-ordered by leaf once the tree is built. Hold
is mended at both corners with a margin of 10 ps by chains of ``HB1`` to
``HB4`` delay cells in front of each failing pin, sized from its slack. A
chain is shortened when the pin's setup slack can't carry it, except at a macro
input. In run r05 this took 18,234 cells for the functional and shift modes
together. Run r11, with the chains of r10 re-ordered, took 6,834 against the
18,403 of r10.

Timing plan
-----------

Each of the following loops is registered at both ends and must close within
one cycle of 1.25 ns at the SS corner.

* The free-map find-first and clear of each half.
* The tail forward from the tail table read to the address and write mask of
  the tail link: the macro clock-to-output of 218 ps plus 10% derate, then
  field select, forward multiplexer and write-mask decode. The 218 ps comes
  from the typical-only view of the register file and is an estimate. The
  ring order and the choice of link macro come from the tail parity flops and
  stay off this path.
* The walker's head selection into the link read addresses. The bank read
  and the has-next lookup of the next head start from registers one and two
  cycles later.
* W3's landed check, from the link read through the landed lookup and the
  compare with the registered bank writes into one flop. It is the only
  register file read that meets a 1,024-way lookup. The check ends in the
  32 registered terms of the lookup, and W4 completes it.
* The retire selection of each bank, from the pool's next state into the
  registered pick, and from the registered pick through the data multiplexer
  to the macro pins, which take 10% derate and the macro setup time. The bank
  write is registered in the walker before it reaches the landed, awaited and
  head-landed bits and the wake-up count.
* The 512-way ready arbitration of W0, with the wrap selection after both
  searches. The head-landed forward of W4 is the arbiter's late request and
  only selects the final grant, so it may arrive late in the cycle. The
  searches and the late request's interval test start from registered masks
  of the last grant and of the late queue.
* The W1 reads of the head flop array, ``head_sel`` and ``head_linked``, which
  start from the one-hot picks.
* The has-next lookup of W4, from the next slot registered by W3 as two
  one-hot halves through the 1,024-bit AND-OR tree into one flop. The 512
  ``head_linked`` rows load from that flop one cycle later.
* The updates of the 1,024 slot has-next bits, from registered slot numbers
  through their decodes.
* The awaited lookup of each bank write, from the registered macro address of
  the retire pick through the 256-way select and the compares with the sets
  and clears of the cycle into ``retired_awaited``. W3's next slot is compared
  with the write in the same cycle and meets that flop only after the link
  read and its field select.

Sign-off changes
~~~~~~~~~~~~~~~~

Run r15 signed off the routed block of commit 9ed5f92 on extracted
parasitics with setup failing at SS by up to 421.7 ps. The RTL was changed
after the freeze for the following failing groups. Each change moves a wide
decode or lookup behind a register or selects a value one cycle early from
registered inputs, and none changes what is seen at the ports. The worst
path of each group is given with its slack in run r15. The changes add 142
flops. The flow's synthesis script maps commit 7b85da2 to 128,564 cells with
22,570 flops, against 128,445 cells with 22,428 flops for the RTL of run r15,
and the release latency measured by ``+test=latency`` stays at 8 cycles. No
placement or timing run has been made on the changed RTL.

=================================================  ==========  =========  =======  ========================================
Run r15 group (startpoint, endpoint)               Slack       Endpoints  Commit   Change
=================================================  ==========  =========  =======  ========================================
``u_retpath.entry_value[1903]`` to                 -416.8 ps   4          bf15dfd  retire pick's macro address registered
``u_walker.retired_awaited[1]``                                                    with the pick
``u_list.relink_member[23]`` to                    -277.4 ps   512        e5c994b  has-next lookup registered before the
``u_list.head_linked[203]``                                                        512 rows, W1 forward
``new_head_queue`` to ``u_list.next_valid``        -231.6 ps   752        e5c994b  slot has-next sets registered
``free_valid`` to ``u_list.next_valid``            -153.8 ps   45         e5c994b  slot has-next clear registered
``release_queue`` to ``u_sched.queue_state``       -161.0 ps   93         7b85da2  release rows from registered one-hot
                                                                                   lines
``u_walker.u_next_decode.index`` to                -127.6 ps   179        74cba74  W3's next slot compared with the bank
``u_sched.landed``                                                                 write in the cycle of the write
=================================================  ==========  =========  =======  ========================================

The following groups of run r15 have no RTL change yet. The link table read
into the W3 landed lookup (``u_list.u_link1.u_macro`` to
``u_walker.w4_read_terms[22]``, -421.7 ps) and the late request that W4
forms from those terms (``u_walker.w4_read_terms`` to ``pick_group`` and the
last-grant registers, up to -193.0 ps, and to ``u_sched.landed``, -168.1 ps)
lie on the loop from a pick to the pick of the same queue four cycles later.
That loop holds the head table read, the link table read, the 1,024-way
landed lookup and the arbiter, and one more register on it would let a queue
release only once in five cycles, below the release rate that four eligible
queues must sustain. The arbiter's own paths from the head-landed, armed and
busy bits to the registered pick (up to -201.4 ps) and the allocator's
lowest-free-slot decision between the two halves of the free map
(``u_alloc.free_odd`` to ``u_alloc.free_even``, -179.7 ps) are also
unchanged.

The port budgets are listed in the `interface <interface.rst>`__ chapter.
Every timed port has its register at the boundary, so the path inside the
block between a pin and its register is short. The path from ``desc_ready``
adds only the load enable of one output register. The path from ``tag_ready``
adds the load enable of the tag port register and the select of the tag FIFO
counts, which are formed ahead for both outcomes of the pop.

The two clocks have no phase relation. The paths between them are the three
synchronizer inputs and the two groups of holding registers, and every one
gets a maximum delay of one core period (1.25 ns) without clock latency and no
hold check. The holding registers are stable for at least two cycles of the
receiving clock before they are captured, so the bound keeps them well inside
that window. The raw ``rst_n`` and ``apb_rst_n`` inputs reach only the first
synchronizer flop, with the same maximum delay and no hold check. The second
flop of the core reset synchronizer drives the port register resets as well as
the third flop, which is intended.

Setup must be met at SS, and hold at SS and FF, with a derate of 5% on cells
and nets and 10% on the macros. The macro timing views are typical only, so
every slack on a path to or from a macro pin is an estimate. The cells
are RVT and LVT first, and SLVT is used only where timing repair needs it, for
at most 28% of the cells.
