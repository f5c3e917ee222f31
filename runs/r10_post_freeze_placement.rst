r10: placement of the RTL changed after the freeze
==================================================

This run took the RTL of commit 71cc187 (the same RTL as commit 2deab5b, on which it ran) through
synthesis and placement with the flow of commit 11ccfef, at 6 threads, and from the placement on
through the clock tree and hold stages at 8 threads. The RTL changes since the frozen RTL of commit
e2c5088 answer r08's report:

* The W1 reads of ``head_new``, ``head_sel`` and ``head_linked`` go through one-hot group (32) and
  member (16) picks that the scheduler registers from the arbiter's grants, so no binary decode of
  the picked queue meets the 512 rows.
* W3's landed check ends in 32 registered terms of the lookup and W4 completes it. The head-landed
  forward of W4 is a late arbiter request that only selects the final grant.
* The relinked has-next value enters the set and clear decodes of ``head_linked`` as an enable.
* The allocator takes a request and its slots without waiting for the list's link check, the
  find-two picks the lowest free slot of each group from masks, and ``tag_ready`` only selects
  between two counts formed in advance.
* Each bank's retire pick is a register formed one cycle ahead, so only the data multiplexer lies
  in front of the macro's write data.

.. image:: r10_place.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure, SS, functional mode
     - r08 (RTL e2c5088, 8 threads)
     - r10 (RTL 71cc187, 6 threads)
   * - cells at synthesis
     - 129,827
     - 127,225 (120,702 without buffers and ties)
   * - flops, clock gates
     - 21,988, 1,561
     - 22,131, 1,561
   * - utilization from the synthesized area
     - 52%
     - 50.9%
   * - WNS at placement
     - -200.4 ps
     - -143.1 ps
   * - TNS at placement
     - -5.6 ns
     - -6.0 ns
   * - hold at SS, ideal clocks
     - +9.5 ps
     - +8.8 ps
   * - cells after placement, SLVT share
     - 143,563, 2.2%
     - 140,122, 2.2%
   * - pins over the slew limit after placement
     - not counted
     - 856

r08's families are met or within 50 ps. The failing endpoints by family, with the worst slack and
the count among the 200 worst::

    -143.05 16 pick_member
     -82.06  1 u_sched.forward_landed
     -49.45  8 u_sched.last_grant
     -48.91  8 head_read_queue
     -48.69  1 append_slot_b
     -46.78 20 pick_group
     -40.22 17 u_sched.landed
     -38.74 60 u_list.head_linked
     -38.37 15 u_alloc.free_odd
     -31.13 12 u_alloc.free_even
     -29.22 21 u_walker.awaited

The worst path is the late request itself. The W4 queue (``u_list.relink_queue``) is spread to the
512 interval compares that decide whether any request lies between the last grant and it, and the
OR of those 512 terms selects the member pick::

    82.6   v u_list.relink_queue[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    1304.9 ^ pick_member[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -143.1   slack (VIOLATED)

The interval mask depends only on the W4 queue and the last grant, which are both known a cycle
earlier, so it can be registered beside the arbiter. ``append_slot_b`` is the 32-way OR of the
even half's second index, which ABC maps as a chain of about ten gates because its script has no
delay target.

Clock tree and hold
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - core clock latency at the flops
     - 457 to 606 ps
     - 423 to 591 ps
   * - spread
     - 149 ps
     - 167 ps
   * - WNS, TNS after the tree
     - -222.1 ps, -78 ns
     - -168.1 ps, -61 ns
   * - hold at SS before repair
     - -100.6 ps
     - -114.8 ps
   * - hold stage, functional mode
     - 19,019 delay cells; -5.6 ps at FF, five endpoints short of setup room
     - 18,335 delay cells; +3.4 ps at FF, +8.5 ps at SS, one endpoint short of setup room
       (``pick_group[5]``, 3.5 ps)
   * - WNS, TNS after the hold stage
     - -211.7 ps, -137 ns
     - -175.0 ps, -88 ns
   * - wall time of the hold stage
     - 1,715 s
     - 1,556 s
   * - hold stage, shift mode
     - 523 more delay cells; shift hold +10.0 ps, shift setup +181.9 ps
     - 68 more delay cells; shift hold +10.0 ps, shift setup +152.9 ps

The same tree built with ``-no_insertion_delay``, which balances the clock gates as if they were
flops, spread from 296 to 585 ps (289 ps), so it was not used.

Global route
------------

The global route, with the per-layer adjustments of r09, has no overflow (M2 61%, M3 59%, M4 53%,
M5 35%, M6 43%, M7 11% of the derated capacity). The electrical repair after it took the slew
misses from 5,586 to 292, with 1,660 buffers on 774 nets and 176 cells resized, and the stage ended
at 60% utilization (29,613 um2) after 3,179 s. On global-route parasitics the WNS is -522.0 ps before
the repair and -654.5 ps after it, TNS -509 ns, and hold at FF -63.3 ps.

The worst setup paths run from the walker's registered bank write (``u_walker.retired_address``)
through the wake decode into the landed rows of the scheduler (``u_sched.landed``), which were at
-40 ps at placement. The worst hold paths are short walker paths between the ``awaited``,
``landed`` and ``next_valid`` rows (-56 to -63 ps at FF), which the hold stage had left at +3.4 ps
on placement parasitics. Both point at long wires in the lower middle of the block, where the
per-queue and per-slot rows lie, that the placement estimate saw as short. No detailed route was
started.
