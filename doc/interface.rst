Interface
=========

This chapter specifies what is seen at the ports and registers of ``dci``. The
core interfaces run on ``clk`` and the APB interface on ``apb_clk``. Every port
of a timed interface is registered at the boundary. Inputs are sampled by a
port register and outputs come straight from a flop. The ready inputs
``tag_ready`` and ``desc_ready`` are the exception, because each drives the
load enable of the output register that it qualifies, so that the register can
advance in every cycle. A cycle means a core clock cycle unless an APB cycle is
named.

Parameter
---------

=============  =======  =======  ==============================================
Parameter      Range    Default  Meaning
=============  =======  =======  ==============================================
``WRQ_DEPTH``  2 to 6   2        Write-queue depth. The block takes a return
                                 burst of ``4 * WRQ_DEPTH`` beats into one bank
                                 (slot ``s`` lies in bank ``s[1:0]``) at full
                                 rate, and the credits and the pool follow from
                                 it.
=============  =======  =======  ==============================================

Ports
-----

The budget of an interface is the delay outside the block. For an input it is
the time after the clock edge at which the port settles, and for an output the
time that the receiver needs before the next edge. Budgets count from the mean
clock arrival at the port registers. The resets have no budget, because they
are synchronized inside, and each must reach its synchronizer within 1.25 ns
of the pin.

=====================  ======  ===========  ===================
Interface              Edge    Clock        Budget
=====================  ======  ===========  ===================
fetch requests         west    ``clk``      500 ps
read tags              north   ``clk``      600 ps
read return            north   ``clk``      650 ps
descriptor output      south   ``clk``      450 ps
occupancy events       south   ``clk``      500 ps
APB                    east    ``apb_clk``  4 ns
scan                   west    ``clk``      40% of the period
core clock and reset   west    none         none
=====================  ======  ===========  ===================

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``clk``           in   1      Core clock, 1.25 ns.
``rst_n``         in   1      Core reset, active low, asynchronous.
``scan_en``       in   1      Scan shift enable. 0 in functional mode.
``scan_mode``     in   1      Test mode, opens the clock gates. 0 in functional
                              mode.
``scan_in``       in   16     Scan chain inputs.
``scan_out``      out  16     Scan chain outputs. Each is the output of the last
                              flop of its chain and carries no meaning outside
                              test mode.
================  ===  =====  =================================================

Fetch requests
~~~~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``fetch_valid``   in   1      A request is offered.
``fetch_ready``   out  1      The block can accept a request.
``fetch_queue``   in   9      Queue of the request.
``fetch_count``   in   2      Number of descriptors less one (0 to 3 stand for
                              1 to 4).
================  ===  =====  =================================================

Read tags
~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``tag_valid``     out  1      A tag transfer is offered.
``tag_ready``     in   1      The DMA engine can take a tag transfer.
``tag_queue``     out  9      Queue of the tags.
``tag_pair``      out  1      1: ``tag_id0`` and ``tag_id1`` are both valid.
                              0: only ``tag_id0`` is valid.
``tag_id0``       out  10     Slot number of the earlier ring entry.
``tag_id1``       out  10     Slot number of the next ring entry.
================  ===  =====  =================================================

Read return
~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``ret_valid``     in   2      Bit 0 qualifies lane 0, bit 1 lane 1.
``ret_tag0``      in   10     Tag of lane 0.
``ret_tag1``      in   10     Tag of lane 1.
``ret_queue0``    in   9      Queue that came with the tag of lane 0.
``ret_queue1``    in   9      Queue that came with the tag of lane 1.
``ret_data``      in   256    Lane 0 on bits 127:0, lane 1 on bits 255:128.
``ret_credit``    out  1      One credit granted in each cycle in which it is
                              high.
``ret_enable``    out  1      High while the core domain is out of reset.
================  ===  =====  =================================================

Descriptor output
~~~~~~~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``desc_valid``    out  1      A descriptor is offered.
``desc_ready``    in   1      The consumer can take a descriptor.
``desc_queue``    out  9      Queue of the descriptor.
``desc_data``     out  128    Descriptor data.
================  ===  =====  =================================================

Occupancy events
~~~~~~~~~~~~~~~~

================  ===  =====  =================================================
Port              Dir  Width  Meaning
================  ===  =====  =================================================
``occ_valid``     in   1      An event is offered.
``occ_ready``     out  1      The block can take an event.
``occ_queue``     in   9      Queue of the event.
``occ_level``     in   4      New ring level of the queue.
================  ===  =====  =================================================

APB
~~~

=================  ===  =====  ================================================
Port               Dir  Width  Meaning
=================  ===  =====  ================================================
``apb_clk``        in   1      APB clock, 10 ns, asynchronous to ``clk``.
``apb_rst_n``      in   1      APB reset, active low, asynchronous.
``apb_psel``       in   1      Select.
``apb_penable``    in   1      Access phase.
``apb_pwrite``     in   1      1 for a write.
``apb_paddr``      in   12     Byte address. Bits 1:0 are ignored.
``apb_pwdata``     in   32     Write data.
``apb_prdata``     out  32     Read data, valid with ``apb_pready``.
``apb_pready``     out  1      Ends the access phase.
``apb_pslverr``    out  1      Error response, valid with ``apb_pready``.
=================  ===  =====  ================================================

Handshakes
----------

The fetch, tag, descriptor and occupancy interfaces use valid and ready. A
transfer happens in every cycle in which both are high at the port. Once valid
is high, it stays high and the payload stays unchanged until the transfer.
The block keeps this rule on ``tag_*`` and ``desc_*`` and requires it on
``fetch_*`` and ``occ_*``. Ready may be low in any cycle and may fall without a
transfer. The block's ready outputs do not depend on valid in the same cycle.

The read return has no ready. It is paced by credits.

Fetch requests and tags
-----------------------

A request for queue ``q`` with ``n = fetch_count + 1`` descriptors becomes
``ceil(n/2)`` tag transfers, each naming ``q`` on ``tag_queue``. The first
transfer has ``tag_pair`` set when ``n`` is 2 or more. The second, for ``n``
of 3 or 4, has ``tag_pair`` set when ``n`` is 4. Tag transfers leave in the
order of the requests.

Each tag is a slot number and stands for one ring entry. The tags of one queue
leave in ring order: ``tag_id0`` before ``tag_id1``, and earlier transfers
before later ones. Descriptor ``k`` of queue ``q``, counting from the first
request after a core reset, is the one whose data the engine returns for the
``k``-th tag sent for ``q``. A slot number is given out again only after its
previous descriptor has been released, so the engine never holds one tag
twice. That descriptor may still be waiting for ``desc_ready``.

Accepted requests wait in a queue of four for free slots and for room in the tag
FIFO, which holds four transfers behind the tag output register. ``fetch_ready``
is registered and counts every cycle in which it is high as a transfer, so with
three requests waiting it is high in every other cycle. A lack of free slots, or
a long stall on ``tag_ready``, therefore holds ``fetch_ready`` low once four
requests wait. At full rate one request is accepted per cycle, and the block
starts one append per cycle, so requests of two or four descriptors get two
slots per cycle also when all free slots have one parity. The exception is a
pair of one parity for a queue that holds descriptors and whose last slot has
that parity. Its two link writes fall in one link table, and the next append
starts one cycle later. The delay also applies when the last descriptor of the
queue is released while the pair is appended.

``tag_ready`` may stay low for any time. ``tag_valid`` rises with the first
tags of a request six cycles after the cycle of its transfer at the earliest,
and exactly then when no earlier request is waiting or in the append stages, no
tag is waiting and enough slots are free.

Read return and credits
-----------------------

A beat is a cycle in which ``ret_valid`` is not zero. A lane whose bit is set
carries one descriptor: its tag on ``ret_tagN``, the queue given with that tag
on ``ret_queueN``, and its data. A beat may use either lane or both, and any
tag may come in either lane of any beat, in any order. The payload of a lane
whose bit is clear is ignored.

The engine must keep these rules.

* It sends no beat in a cycle in which ``ret_enable`` is low. It holds no
  credit while ``ret_enable`` is low, and holds none when ``ret_enable``
  rises.
* It gains one credit for every cycle in which ``ret_credit`` is high. A
  credit gained in cycle ``t`` may pay for a beat in cycle ``t + 1`` or later.
* Every beat costs one credit, whether it carries one descriptor or two. A beat
  without a credit is not allowed.
* It returns every tag exactly once, with ``ret_queueN`` equal to the
  ``tag_queue`` sent with that tag, unless ``ret_enable`` falls first.
* When ``ret_enable`` is low it discards every tag it holds and never returns
  those tags.

``ret_enable`` rises in the first cycle in which the core logic is out of
reset. The block then grants its initial credits by pulses in the
``2 * WRQ_DEPTH + 3`` cycles that follow. An engine must not rely on that number
and must work from the pulses alone. After the initial grant a pulse follows
for every two pool entries, one in each half of the pool, that become free, at
most one per cycle. A beat with one lane returns its unused entry at once, so
its credit comes back with a later pulse. The block ignores ``ret_*`` in every
cycle in which ``ret_enable`` is low.

The block counts the credits that the engine holds as the pulses sent before
cycle ``t`` less the beats received before cycle ``t - 1``.
``STATUS.CREDITS`` shows that count, and ``STALL_COUNT`` adds one for every
cycle in which it is 0.

Release
-------

The block sends the descriptors of each queue on ``desc_*`` in ring order.
``desc_queue`` is the queue and ``desc_data`` the data returned for that ring
entry. A descriptor is released only after its data has been returned and its
queue is due. The order between queues follows a round-robin arbiter that
starts after the queue picked last (queue 511 after a core reset), and is not
specified further.

Every descriptor has a release cycle, in which the block frees its slot and
reschedules its queue. ``desc_valid`` can show the descriptor from the second
cycle after it on. While ``desc_ready`` stays high, the descriptor is
transferred in exactly that second cycle.

The following figures hold with ``desc_ready`` high.

Latency
   Count as edge 0 the clock edge at which the return port registers take the
   beat that completes the head of a due queue. Without other ready queues or
   pending returns to the same bank, ``desc_valid`` rises with that descriptor
   after edge 8, and never later than after edge 10.

Release rate
   With four or more queues ready without a break, one descriptor is
   transferred per cycle.

Return burst
   When every lane of a run of beats targets one bank and the walker reads
   other banks, an engine that starts the run with all its credits and sends
   the beat bought by a pulse of cycle ``t`` no later than cycle ``t + 2`` can
   send ``4 * WRQ_DEPTH`` beats of two descriptors in consecutive cycles.

Pacing
------

The wheel has 32 slots and a pointer ``WHEEL_PTR``, which is 0 after a core
reset. A divider counts cycles from 0. At the end of every cycle in which the
count is equal to or greater than ``WHEEL_GRAN``, the pointer advances by one,
modulo 32, and the count restarts at 0. Counting the first cycle in which
``ret_enable`` is high as cycle 0, ``WHEEL_PTR`` is
``floor(t / (WHEEL_GRAN + 1)) mod 32`` in cycle ``t`` while ``WHEEL_GRAN``
keeps its value. A write that lowers ``WHEEL_GRAN`` to or below the current
count makes the pointer advance at the end of the next cycle.

Every queue has a 4-bit ring level, 0 after reset. An occupancy event for
queue ``q`` transferred in cycle ``t`` sets its level to ``occ_level`` for
every release of ``q`` with a release cycle of ``t + 4`` or later.
``occ_ready`` is high in every cycle after the first in which the core logic is
out of reset, so events are never held back.

For a descriptor of queue ``q`` with release cycle ``r``, the block takes
``d = DELAY[level[q]]`` with the level of cycle ``r - 2``, ``DELAY`` and
``CTRL.PACE_EN`` of cycle ``r - 1``, and ``WHEEL_PTR`` of cycle ``r``.

* When ``CTRL.PACE_EN`` is 0 or ``d`` is 0, ``q`` stays due.
* Otherwise ``q`` becomes armed and not due, with due slot
  ``(WHEEL_PTR + d) mod 32``. Let ``u`` be the first cycle in which the pointer
  shows the due slot. ``q`` is due again, and no longer armed, from cycle
  ``u + 1``, and its next release cycle is ``u + 4`` or later. It is exactly
  ``u + 4`` when the head of ``q`` has landed, no other queue is ready and
  ``desc_ready`` is high.

A queue armed with ``d = 31`` waits 31 pointer steps. An armed queue stays
armed while it is empty, and an append to an empty queue makes it due at once
only when it is not armed. A queue is ready when it is non-empty, due, not in
the middle of a release, and the data of its head entry has been returned.

Registers
---------

The registers are 32 bits wide at byte addresses ``apb_paddr[11:0]``. Bits
1:0 of the address are ignored. Unused bits read 0. A write to a read-only
register is ignored and ends without error. An address that is not in the map
reads 0, has no effect and ends with ``apb_pslverr`` high, for reads and
writes alike.

==============  ==============  ======  ==========  ================================
Address         Name            Access  Reset       Content
==============  ==============  ======  ==========  ================================
0x000           CTRL            RW      0x1         control
0x004           STATUS          RO      0x400       free slots, wheel pointer,
                                                    credits
0x008           WHEEL_GRAN      RW      0x000F      wheel pointer period less one
0x040 + 4 * i   DELAY[i],       RW      0x0         wheel slots for ring level ``i``
                i = 0 to 15
0x080           FETCH_COUNT     RO      0x0         fetch requests accepted
0x084           RETURN_COUNT    RO      0x0         descriptors returned
0x088           RELEASE_COUNT   RO      0x0         descriptors released
0x08C           STALL_COUNT     RO      0x0         cycles without engine credit
0x090           WAKEUP_COUNT    RO      0x0         awaited head slots written
==============  ==============  ======  ==========  ================================

=============  ======  ===========  ===========================================
Register       Bits    Field        Meaning
=============  ======  ===========  ===========================================
CTRL           0       PACE_EN      1 enables pacing.
CTRL           1       CLEAR        Writing 1 clears the five counters. Reads
                                    0.
STATUS         10:0    FREE_SLOTS   Free slots, 1024 after reset.
STATUS         20:16   WHEEL_PTR    Wheel pointer.
STATUS         28:24   CREDITS      Credits held by the engine.
WHEEL_GRAN     15:0    WHEEL_GRAN   Pointer period in cycles, less one.
DELAY[i]       4:0     DELAY        Wheel slots of delay for level ``i``.
=============  ======  ===========  ===========================================

The STATUS fields are live. They show the state of the cycle before the one in
which the core performs the read, so CREDITS and WHEEL_PTR move away from
their reset values within the first cycles after a reset. FREE_SLOTS counts a
slot as taken from the cycle after the allocator takes it from the free map
through its release cycle.

Counters
--------

The five counters are 32 bits wide and wrap. Each can add more than one in a
cycle.

=================  =========================================  =================
Counter            Adds                                       Updated at the
                                                              end of cycle
=================  =========================================  =================
FETCH_COUNT        1 for every transfer on ``fetch_*``.       ``t + 3``
RETURN_COUNT       1 for every lane with its ``ret_valid``    ``t + 2``
                   bit set in a beat that the block takes,
                   so 0 to 2 per cycle.
RELEASE_COUNT      1 for every transfer on ``desc_*``.        ``t + 2``
STALL_COUNT        1 for every cycle in which the engine      ``t + 1``
                   holds no credit, as counted under
                   `Read return and credits`_.
WAKEUP_COUNT       1 for every bank write into the head slot  ``t + 3``
                   of a queue, so 0 to 4 per cycle. See
                   `Requests that meet`_ for a write in the
                   release cycle that makes the slot the
                   head.
=================  =========================================  =================

Cycle ``t`` is the cycle of the transfer, of the beat at the port, of the
cycle counted or of the bank write. A CLEAR sets all five
counters to 0 in the cycle in which the core performs the write, and the events
that were about to be added in that cycle are lost. Every later event is
counted. Seen from the APB port, events during the write that sets CLEAR may or
may not be counted, no event before its setup phase is counted, and every event
after its ``apb_pready`` is. With no traffic, STALL_COUNT reads 2 after a core
reset because the engine holds no credit in the first two cycles.

APB accesses
------------

Accesses follow APB3. The setup phase (``apb_psel`` high, ``apb_penable`` low)
lasts one APB cycle, and the access phase (both high) lasts until ``apb_pready``
is high. The edge that starts the setup phase is the one before the edge that
samples ``apb_psel`` high and ``apb_penable`` low. Address, direction and write
data must be valid from the setup phase. ``apb_pready`` is high for exactly one
APB cycle, and ``apb_prdata`` and ``apb_pslverr`` are valid with it.
``apb_prdata`` is 0 for writes and errors.

A read or a write takes 6 APB cycles from the edge that starts the setup phase
to the edge that completes the access, 7 when a synchronizer resolves late.
The core performs the access within 5 core cycles after the request reaches
it, which is well inside one APB cycle at the two clock periods. Accesses can
follow back to back at one per 6 APB cycles. An access refused because the core
is in reset takes 4 APB cycles, except the first after an APB reset (see
`Resets`_).

Resets
------

Core reset
   ``rst_n`` low for at least one ``clk`` edge clears every queue, slot,
   credit, register and counter. Counting the first edge at which ``rst_n`` is
   sampled low as edge ``k``, the port registers enter reset after edge
   ``k + 1`` and the core logic after edge ``k + 2``. ``fetch_ready``,
   ``occ_ready``, ``tag_valid``, ``desc_valid``, ``ret_credit`` and
   ``ret_enable`` are low from edge ``k + 2`` on, so they are low in every
   cycle in which the logic is in reset, the first one included. Counting the
   first edge at which ``rst_n`` is sampled high as edge ``m``, the logic
   leaves reset after edge ``m + 2``. ``ret_enable`` rises after that edge,
   and the other five outputs rise after edge ``m + 3`` at the earliest. No
   transfer is accepted while the logic behind the port is in reset, and a
   core reset discards every append in flight, every tag not yet transferred,
   every descriptor in the output skid and every pool entry.
   The synchronizer may add one edge to each count. At power-up ``rst_n`` must
   stay low for at least three ``clk`` edges.

APB reset alone
   ``apb_rst_n`` low across at least one ``apb_clk`` edge resets the bridge and
   nothing else. The core domain does not use ``apb_clk``, which may stop, or be
   absent from power-up, and the bridge needs such a reset before its first
   access. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are 0 while the
   bridge is in reset. An access in progress is abandoned and gets no
   ``apb_pready``. The core still completes it, so an abandoned write may or may
   not take effect, and never takes effect twice. The core registers, counters
   and traffic are not affected.

   Counting the first edge at which ``apb_rst_n`` is sampled high as edge ``f``,
   the bridge leaves reset after edge ``f + 1`` and starts no access before edge
   ``f + 4``. Any acknowledge of an abandoned access has dropped by then and is
   never taken for the next access, which is performed normally. A read or write
   whose setup phase starts at edge ``f``, ``f + 1`` or ``f + 2`` completes at
   edge ``f + 8`` when the core is out of reset, and at edge ``f + 6``, with
   ``apb_pslverr`` high, when the core refuses it in reset. Each synchronizer
   may add one edge to the first of these, so that completion can move to
   ``f + 9`` or ``f + 10``. A later access takes the APB cycles of
   `APB accesses`_.

Core reset alone
   The bridge keeps running, and the outcome of an access depends on when the
   core reset meets it.

   .. list-table::
      :header-rows: 1
      :widths: 40 60

      * - Access
        - Outcome
      * - setup phase begins while the core is in reset, before ``rst_n`` rises
        - ``apb_pslverr`` high and no effect. The access ends 4 APB cycles
          after its setup phase once the bridge has seen the reset (the first
          after an APB reset as under APB reset alone), and otherwise 63 core
          cycles after the core leaves reset.
      * - outstanding when the core reset begins
        - Ends normally when the core performed it before the reset, and the
          reset then clears what it wrote. Also ends normally when its
          request reaches the core only after a reset too short for the
          bridge to see, and is then performed once after the reset.
          Otherwise ``apb_pslverr`` high and no effect, 63 core cycles after
          the core leaves reset.
      * - setup phase begins 5 ns or more after ``rst_n`` rises
        - Ends normally.
      * - setup phase begins less than 5 ns after ``rst_n`` rises
        - Ends normally, or with ``apb_pslverr`` high and no effect.

   In every case an access that ends with ``apb_pslverr`` low was performed
   exactly once, and one that ends with ``apb_pslverr`` high has no effect
   that outlives the core reset. After a core reset the core takes a request
   only after it has seen the request low, so no access is performed twice.
   An access outstanding during a long core reset completes only after that
   reset ends.

Requests that meet
------------------

The following table gives the outcome wherever two requests meet on one
queue, slot, memory port or register.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - Append and release of one queue in one cycle, or with the append up to
       two cycles before or after the release.
     - Both take effect in ring order, at every offset. The appended entries
       follow the released one, no slot is lost or linked into a freed slot,
       and the queue stays non-empty.
   * - Two appends to one queue in consecutive cycles.
     - The second follows the first, also when a release empties the queue in
       the first cycle.
   * - Bank write of the next head slot of a queue in the release cycle of the
       descriptor before it, or one cycle earlier.
     - A write in the cycle before the release cycle makes the queue ready
       from the cycle after the release cycle, as a landed head does, and is
       not counted in WAKEUP_COUNT. A write in the release cycle makes it
       ready one cycle later, and is counted in WAKEUP_COUNT. A head that
       lands in either cycle is never missed. A return can't meet the awaited
       mark of a new head of an empty queue, because its tag leaves after the
       append.
   * - New head of an empty queue and head update by a release in one cycle.
     - The block keeps both. Appends to empty queues never wait for the head
       table and never reduce the release rate.
   * - Bank read by the walker and bank write of a return in one cycle.
     - The walker wins. The return waits in the pool, which the credits keep
       from overflowing.
   * - Beats of one descriptor.
     - Each costs one credit and frees the other reservation at once, so a run
       of such beats of any length completes.
   * - APB access and core reset.
     - See `Resets`_.
   * - APB reset during an access.
     - See `Resets`_.
   * - CLEAR and a counted event in one cycle.
     - CLEAR wins for the events not yet added. See `Counters`_.
   * - Write to DELAY, WHEEL_GRAN or CTRL.PACE_EN while a queue is
       rescheduled.
     - A release whose release cycle falls in the access may use the old or
       the new value. Every release after ``apb_pready`` uses the new value.
       Queues armed before PACE_EN is cleared stay armed until their due slot.
   * - Occupancy event for a queue with a release in progress.
     - The level applies from the release cycle ``t + 4``, as under
       `Pacing`_.
   * - Two occupancy events for one queue.
     - The later event wins.
