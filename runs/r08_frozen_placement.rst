r08: placement of the frozen RTL
================================

This run took the frozen RTL of commit e2c5088 through synthesis and placement with the flow of
that commit, which allows SLVT cells in the placement repair (r06), at 4 threads beside other jobs.
The RTL changes since r05 answer the four families of r03:

* The has-next bit of a queue's head is kept per queue (``head_linked``) and read by queue in W1, so
  no register file read meets the 1,024-bit has-next lookup.
* The walker has a fifth stage. W3's landed check ends in one flop, and the head-landed and awaited
  bits are set from it in W4. The bank read moved to W3, so the release latency is 8 cycles and the
  output skid holds six descriptors.
* The pacing level is read in W1 over the queue's group of 16 and selected in W2.
* The find-two and the W0 arbiter use prefix searches, and the free map is cleared without waiting
  for the list's link check.

.. image:: r08_place.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (RTL 2b85952)
     - r06 (RTL 2b85952, SLVT)
     - r08 (RTL e2c5088, SLVT)
   * - cells at synthesis
     - 113,387
     - 113,387
     - 129,827
   * - core
     - 250.56 x 179.28 um
     - 250.56 x 179.28 um
     - 261.36 x 187.92 um
   * - WNS at SS, placement
     - -482 ps
     - -366 ps
     - -200 ps
   * - TNS
     - -511 ns
     - -308 ns
     - -5.6 ns
   * - hold at SS, ideal clocks
     - +9.4 ps
     - +9.4 ps
     - +9.5 ps
   * - cells after placement, SLVT share
     - 125,428, 0%
     - 125,455, 2.8%
     - 143,563, 2.2%
   * - utilization after placement
     - 54%
     - 54%
     - 54%

The failing endpoints by family, with the worst slack and the count among the 200 worst::

    -200.45 10 u_list.w2_new
    -165.36  1 head_landed
    -128.86  1 u_list.w2_sel
     -96.65  9 u_alloc.head_queue
     -53.78 47 banks.u_bank.u_high.u_macro/wd_in
     -42.77 13 u_alloc.free_odd
     -24.78 51 u_list.head_linked

The worst path runs from the W0 pick register ``head_read_queue`` through the 512-way read of the
head flop array. Its decode travels through about 800 ps of buffers to the array in the lower middle
of the block::

    0.0 ^ head_read_queue[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    974.0 v wire2073/Y (BUFx12f_ASAP7_75t_R)
    ...
    -200.4   slack (VIOLATED)

Clock tree and hold
-------------------

The run went on with the flow of commit 0a7f7af from its placed database, at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - clock tree
     - 353 s
     - core clock 457 to 606 ps at SS, APB clock 89 to 109 ps; WNS -222.1 ps, TNS -78 ns;
       hold -100.6 ps before repair
   * - hold, functional mode
     - 1,715 s
     - 19,019 delay cells in four passes; hold -5.6 ps, five endpoints short of setup room;
       WNS -211.7 ps, TNS -137 ns
   * - hold, shift mode
     - 478 s
     - 523 more delay cells; shift hold +10.0 ps, shift setup +181.9 ps
   * - global route, before the electrical repair
     - 1,114 s of routing
     - no overflow, M2 60%, M3 58%, M4 52%, M5 34%, M6 43%, M7 7%; WNS -620.7 ps on
       global-route parasitics; 4,038 pins over the slew limit

The electrical repair after global route (r07) was still running when the run was stopped, so
its figures and the detailed route are not part of this record.

::

    pass 1: 14505 endpoints under 10 ps
    pass 1: 16561 delay cells, 5 endpoints short of setup room
    pass 2: 2431 endpoints under 10 ps
    pass 4: 10 endpoints under 10 ps

With propagated clocks the worst setup slack stays near the placed figure, but TNS grows from
-5.6 to -137 ns, as the delay cells and the spread of the tree reach many paths that were near
zero. The clock spread of 149 ps at the flops costs as many delay cells as in r05.

Next
----

The next RTL changes, which this report gives as their reason, are registered one-hot picks from the
arbiter's group and member grants, placed beside the head flop array, for the W1 reads; the
head-landed path from the link table; and the allocator's request head.
