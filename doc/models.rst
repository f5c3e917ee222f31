Models
======

The list manager and the message protocol around it are checked with two Murphi models before the RTL is trusted.
Both are explicit-state models, verified exhaustively with Rumur at two queues and four slots, the smallest size at
which requests of different queues compete for slots, pool entries and the head port. They are built and run by
``make -C model`` (verifier C compiled with ``-O2 -mcx16``, four threads, five-minute limit per model). The target
fails if either model finds a counterexample or runs past its limit.

Both models hold every idle field undefined (an empty pipeline stage, a free slot's link, the tail of an empty
queue), so a state that reads such a field is reported as an error and equal states are not told apart by stale
values.

Protocol model
--------------

``model/dci_protocol.m`` works at the level of messages. Each rule is one message or one internal step, in any
interleaving.

================  ===================================================================================
part              contents
================  ===================================================================================
fetch             request of queue q and 1 to 4 descriptors, accepted while the allocator is idle
allocator         appends of one or two free slots (any free slots, in either order), two-entry tag FIFO
tags              transfer in FIFO order, the engine numbers the descriptors of each queue
engine            returns held tags in any order, in lane 0, lane 1 or both, one credit per beat
return path       port register, pool of four entries, credit pulse per two unreserved entries
bank write        any pooled entry, in any order
release           head of any queue whose data has landed, slot freed for reuse
core reset        everything cleared, the engine drops its credits and tags (``ret_enable`` low)
================  ===================================================================================

The pool holds four entries, so two credits are granted after reset. A single-lane beat returns its second reserved
entry on arrival. Descriptor data is the queue and the descriptor's place among that queue's outstanding
descriptors, so a data check also checks ring order.

Properties checked:

- A slot belongs to at most one queue, and a free slot to none.
- Tags of a queue leave in ring order.
- A released descriptor carries the data returned for its slot and is the next one of its queue.
- A return is for an outstanding tag of the queue given in ``ret_queueN``. Any other message is an error.
- No tag issued before a core reset is returned after it.
- Every pool entry is free, pooled, or reserved by a credit in flight, a credit held by the engine or the beat in
  the port register.
- From every state the engine can get all its credits back with every slot free (liveness). This covers runs of
  single-lane beats.

The reset is taken at most once per run, so that the liveness property cannot be met by resetting. The state after
a reset is the start state, and a second reset would reach no new state.

Not modeled: cycle timing, pacing and the wheel, the allocator's parity rule and two-cycle appends, bank and walker
port conflicts, the output skid, occupancy events and the APB registers.

Pipeline model
--------------

``model/dci_pipeline.m`` is the list manager cycle by cycle. One rule is one core cycle, with a new append into A0
and an optional W0 pick as its inputs. A second rule chooses which returned slots reach their bank in the coming
cycle, so any subset of slots can land in any cycle from the cycle after their A1.

==================  ===============================================================================================
part                contents
==================  ===============================================================================================
tables              head macro, 512 x 10 head flop array with its select bit, tail macro, link macros
                    (read data one cycle after the read, a same-cycle write not seen)
per-slot bits       free, has-next, landed, awaited
per-queue bits      non-empty, ready
append              A0 reads tail and non-empty, A1 orders the pair by the tail's parity, writes links, tail and the
                    head of an empty queue, two-cycle append when both links fall in one link macro
release             W0 pick among ready queues not in W1 to W3, W1 head read, W2 head select, has-next sample and
                    link read, W3 free, new head or emptying, landed check, awaited set
forwards            previous-cycle A1 tail, W3 emptying in the same and the previous cycle, W2 has-next and link
                    from a same-cycle link write, W3 landed check against the same cycle's bank writes
==================  ===============================================================================================

A1's view of its queue is, in this order: the previous cycle's append to the same queue (tail forwarded, non-empty),
then a W3 of the same or previous cycle that empties the queue (empty), then the values read in A0. When W3 empties a
queue in the cycle A1 appends to it, A1 sets non-empty, the head select bit and the head, and W3's clear is lost.

Properties checked (invariants hold between every two cycles):

- A slot is held by exactly one append or one queue, and a free slot by none. A free slot has no has-next, landed
  or awaited bit.
- The non-empty bit matches the queue's ring, the head (flop array when selected, macro otherwise) is the oldest
  slot and the tail the newest.
- Links follow ring order, and the last slot has no has-next, except for the pending second link of a two-cycle
  append.
- W3 releases the oldest slot of its queue, never a free slot, and only once its data has landed.
- A queue outside the walker is ready exactly when it is non-empty and its head has landed. An unlanded head is
  awaited, and only unlanded heads are awaited.
- From every state, all appends can complete and every slot can be released (liveness), so no slot is lost and no
  queue waits for a wake-up that cannot come.

The walker picks any ready queue or none, which covers round-robin and a full output skid. Pacing is left out (every
queue is always due). The model leaves out the allocator's find-first (any free slots are taken), the tag FIFO, the
return port and pool, bank conflicts with walker reads (landing is free in time anyway), the data path and resets.

Decisions taken while writing the pipeline model:

- For a non-empty queue, the slot whose parity differs from the tail's goes first. If both slots share the tail's
  parity the lower-numbered one goes first and its link is written in a second cycle. The next append then waits in
  A0 and repeats its reads. An empty queue keeps the allocator's order.
- ``tag_id0`` is the first slot in ring order, so the tag FIFO entry is written by A1.
- W2 forwards the link value as well as has-next, because the link macro returns the old word on a same-cycle write.
- The awaited wake-up compares bank writes with the awaited bits from before the cycle. W3's landed check includes
  the same cycle's bank writes. A1 needs no such bypass for a new head because its tag has not yet been issued.
- A slot freed by W3 can be taken by the allocator in the next cycle.

The RTL differs from the pipeline model in three points that the model does not need. An append that the allocator
takes while a pair whose links may share a link macro is in A0 enters A0 one cycle later, so it never waits there. W3 marks
the next head awaited also when it has landed, which breaks the model's rule that only unlanded heads are awaited. That
mark never matches a bank write, because a landed slot is not written again before its release clears the mark. The
walker registers every bank write and updates the slot bits from that copy, so a slot lands in the model's sense one
cycle after its macro write, and W3's compare with the same cycle's bank writes is a compare with the registered writes.
The model lets a slot land in any cycle after its A1, so it covers that delay unchanged.

Three later changes of the walker are not in the model, which has not been run since them. The has-next bit of a
queue's head is kept per queue (``head_linked``) and read in W1 with ``head_sel`` and ``head_new``, with forwards
of an append's registered value and of an A1 to the same queue in W2's cycle, where the model samples the per-slot bit
in W2. W3 registers its landed check, in parts that W4 completes, and the
next slot, and the head-landed bit, the awaited mark and ``head_linked`` are set from those registers one cycle later,
with the scheduler forwarding the head-landed set into W0 as the arbiter's late request and an A1 of that cycle winning on
``head_linked``. A bank write in W3's own cycle is caught by comparing the next registered write with the registered
next slot instead of by the awaited mark. The bank read moved from W2 to W3, which the model does not describe. The
model does not cover the per-queue bit, its forwards, the ready forward or that compare. The testbench runs
``+test=list``, ``+test=latency`` and ``+test=order`` fail when any of the forwards, the compare or the priority of A1
is removed, but none of them fails without the ready forward, because every run with four or more ready queues has
more than four.

Variants
--------

Each forward and rule of the design can be switched off by a constant at the top of its model. ``make -C model
variants`` builds every variant and passes only if each one ends in a counterexample, which shows that the checks
see the hazard the forward exists for. The head-write buffer variant replaces the head flop array with a
four-entry buffer drained when W3 leaves the head port free, and W0 does not pick while two or more heads are
buffered. In that variant a W3 of a queue outside the model may take the port in any cycle while fewer than two heads
are buffered.

=================================  ===========================================  ========  =====
variant                            first failure                                states    time
=================================  ===========================================  ========  =====
protocol_no_give_back              pool entries are not all accounted for         27,274  1 s
protocol_engine_keeps_tags         stale return after a core reset                76,157  3 s
pipeline_no_append_forward         append treats a non-empty queue as empty        1,132  0 s
pipeline_empty_before_append       append treats a non-empty queue as empty      140,055  13 s
pipeline_no_same_cycle_empty       append links into a queue that has emptied     97,714  8 s
pipeline_no_previous_cycle_empty   append links into a queue that has emptied    140,047  11 s
pipeline_no_link_forward           non-empty bit does not match the ring          97,991  7 s
pipeline_no_land_bypass            ready does not mean a landed head             140,233  12 s
pipeline_w3_clear_wins             head read from an unwritten macro entry        97,714  7 s
pipeline_head_buffer               head of a non-empty queue is not its oldest   351,943  51 s
=================================  ===========================================  ========  =====

Variants run on one verifier thread each (breadth first), so each trace is a shortest one. A run of
protocol_no_give_back with the pool invariant removed ended in a deadlock instead: single-lane beats leave the engine
with no credit and one free entry that is never granted. The buffer variant fails because a W3 writes a new head to the macro while an older
head of the same queue still waits in the buffer, and W1 forwards the older one. With only two queues the buffer
cannot overflow, so that failure of the buffer is not covered here.

Results
-------

Both models pass for the design as specified.

=================  ===========  ==========  ===========  =========  ========
model              state size   states      rules fired  time       result
=================  ===========  ==========  ===========  =========  ========
dci_protocol       183 bits     4,155,732   19,169,478   138 s      pass
dci_pipeline       211 bits       542,383    1,517,387    87 s      pass
=================  ===========  ==========  ===========  =========  ========

Times are for four verifier threads and varied by about 10 % between runs. The rest of each run after the state
space has been explored (65 s for the protocol model, 16 s for the pipeline model) is spent on the liveness
property.
