r27: ECO stage on r24's two-pass route
======================================

Three attempts at a complete detailed route inside one session have missed on this build
machine (r15's one pass, r24's two passes after the grid, pin and placement changes of r18, and
r25's repair passes; r26's layer adjustments cut the first pass's markers by 15% only). The route
therefore stays at the router's two whole-block passes, r24's database with 9,428 violations is
the best routed one, and the ECO stage runs on it. This run is the stage's first, with the flow
of commit 3df405d, by hand on r24's ``6_2_route.odb`` (RTL fc22f87), with its outputs in a
build folder of its own. The clock and setup sessions ran at 8 threads and the hold session
with its route at 12.

Parasitics in the ECO sessions
------------------------------

The first session read ``-40.3`` ps of setup and ``-76.0`` ps of hold at SS, where r24's
sign-off timing had read -52.7 ps and +13.0 ps, and the resizer warned::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

``extract_parasitics`` fills the database's RC network but does not annotate the timer, so the
session timed the block without wires. A check on r24's final database read the same worst
setup (-52.73 ps, TNS -1,781 ns) and worst hold at SS (+13.0 ps) from the SPEF of
``flow/finish.tcl`` as from sign-off's own extraction. Each session now writes its extraction
to SPEF and reads it back, after a placement estimate of every net, so that the nets that a
session changes, and those that an earlier session took up, keep a placement estimate until the
route (a net without wires has no entry in the SPEF). ``scripts/check_physical.tcl`` had the same
fault in its branch without a SPEF, which no make target uses, and now reads its extraction back
as well.

The same first session crashed in the setup repair (signal 11 in
``rsz::Resizer::stitchTrees``, called from ``UnbufferMove``), so buffer removal is left out of
the setup repair (``-skip_buffer_removal``).

Clock session at TT
-------------------

Sign-off judges clock slew at TT, and r24 missed by 19.7 ps on 25 south-edge port registers.
``flow/clock_split.tcl`` splits every leaf clock net whose sinks see more than 55 ps at TT: the
farther half of its sinks moves behind a copy of the driver. A first version split every clock
net over the limit, 12 in all, among them a net of two buffers at the root of the south port
tree, whose copy moved a whole subtree; at SS that left hold at -60.7 ps (estimated) on the scan
path into ``count_release``. Counting only nets that drive registers, macros and the tree's
dummy loads, two nets are split:

::

   clknet_1_0_0_clknet_ports_south_regs: 12 sinks, worst slew 64.4 ps; 6 moved behind clkbuf_1_0_0_clknet_ports_south_regs_split
   clknet_1_1_0_clknet_ports_south_regs: 15 sinks, worst slew 79.7 ps; 8 moved behind clkbuf_1_1_0_clknet_ports_south_regs_split

With the legalization this changed 16 cells and 46 nets. Hold at TT reads -17.2 ps after the
split (estimated, from ``u_sched.level_data[3]`` into the scheduler's level registers), against
+8.2 ps before it: the moved half now hangs on the copy's long input wire.

Setup session at SS
-------------------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - before
     - after the repair (estimated for the changed nets)
   * - setup
     - -52.7 ps, 94 endpoints, TNS -1.76 ns
     - +0.9 ps
   * - hold
     - -27.2 ps
     - -27.2 ps
   * - slew
     - 13 nets
     - 0

The design repair put 20 buffers on 13 nets, and the timing repair swapped 26 cells to SLVT and
inserted 6 buffers, in 123 iterations. With the legalization the session changed 152 cells and
414 nets. The worst hold at SS, -27.2 ps on the scan path from ``u_sched.due_slot[182]`` into
``count_release/SI``, comes from the split of the clock session: the capture clock arrives
106 ps after the launch clock.

Hold session at FF
------------------

The hold session found 84 endpoints with hold violations at FF, the worst -52.5 ps (the same
scan path), and inserted 111 hold buffers, for +5.1 ps estimated. It changed 218 cells and 354
nets in 424 s.

The route
---------

The hold session first routed in its own session, beside the timer with the block's
parasitics. Its router reached 48.1 GB at 20% of pass 0 and pushed 10.8 GB into swap, so it was
stopped, and ``flow/eco_route.tcl`` now routes in a session of its own the 803 nets that the
three sessions left without wires. That router started at 4.7 GB but reached 48.8 GB at 20% of
pass 0 as well, so the memory is the router's own on this block, not the timer's (r26's first
pass on the global route peaked at 46.6 GB).

That router ran its pass 0 with the costs of the router's pass 3 (marker cost 32, eight maze
iterations, free of the guides), which commit 9ba5f12 had given it after r25 and which had not
run before. It left 2,381,957 violations at 30% of the pass, where r25's pass 0 with the router's
own pass-0 costs had 11,852 at the same point::

   Completing 20% with 0 violations.
   Completing 30% with 2381957 violations.

The route was stopped at 40% (1 h 2 min), and pass 0 went back to the router's own costs (three
maze iterations, no marker cost, along the guides), which r25 ran. That route left 2,384,424
violations at 30% as well, so the costs were not the cause, and it was stopped at 40%.

The cause is in the ECO databases. ``drt::check_drc`` on one window of 15 x 15 um at
(120, 85) um finds 3 markers on r24's ``6_2_route.odb`` and 9,386 on the clock session's
database, which took up the wires of only 46 nets:

::

   3718 Rect Only
   3063 Short        (among them M6 wires of net13400 across VDD and VSS)
   1555 Min Area
    431 Metal Spacing

So the wires that the sessions keep were changed as well. Each session extracts its parasitics
from the routed block and then writes the database; ``flow/finish.tcl`` writes its database
before it extracts. The fix was to extract in a session of its own that writes only the SPEF, and
to leave the ECO sessions to read it. No database of this run is fit to route, and r24's route
stays the best routed database.

The cause, shown afterwards
---------------------------

Two sessions on r24's ``6_2_route.odb`` wrote a database each, and ``drt::check_drc`` read the
same window (120, 85)-(135, 100) um on both (the window's count on r24 itself is 5 markers at 3
places; the 3 above counts places):

.. list-table::
   :header-rows: 1

   * - session before ``write_db``
     - markers in the window
   * - ``extract_parasitics`` alone
     - 9,386 (Rect Only 3,718, Short 3,063, Min Area 1,555, Metal Spacing 431, and 619 of end-of-line, corner and enclosure rules)
   * - placement estimate, ``global_route -start_incremental`` and ``-end_incremental``
     - 5, as r24

The extraction alone gives the clock session's figure to the marker, so it is the cause. Commit
c564570 moves it into ``flow/extract.tcl``, a session that writes only the SPEF, and run r28
goes on from there.
