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

The next RTL changes, which this report gives as their reason, are registered one-hot picks from the
arbiter's group and member grants, placed beside the head flop array, for the W1 reads; the
head-landed path from the link table; and the allocator's request head.
