r05: first pass beyond placement
================================

This run took the RTL of commit 2b85952, the last RTL before the freeze, from synthesis through
the clock tree, hold repair and global route, and started the detailed route, at 8 threads beside
other jobs. Its
synthesis, floorplan and placement repeat run r03 exactly (113,387 cells, core 250.56 x 179.28 um,
WNS -482 ps at placement).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - clock tree
     - 429 s
     - WNS -523.6 ps, TNS -606 ns at SS; hold -111.1 ps at FF before repair
   * - hold, functional mode
     - 1,240 s
     - 17,595 delay cells in four passes; hold -10.2 ps, four endpoints short of setup room;
       WNS -528.6 ps, TNS -670 ns
   * - hold, shift mode
     - 390 s
     - 639 more delay cells in two passes; shift hold +10.0 ps, shift setup +238.8 ps
   * - global route
     - 1,340 s
     - no overflow; WNS -837.4 ps, TNS -1,710 ns, hold -4.6 ps at FF; 2,680 slew misses
   * - detailed route
     - stopped after 3,607 s
     - first of its iterations at 50%, 35 GB of memory

Hold
----

After the tree, 13,626 endpoints were under the hold margin of 10 ps at FF or SS, most of them
scan inputs from one flop to the next along a chain and about 100 macro inputs, with the worst at
-111 ps. ``repair_timing -hold`` had not finished the first endpoint in 20 minutes in run r04, so
the hold stage inserts chains of ``HB1`` to ``HB4`` delay cells in front of each failing pin,
sized from its slack, and updates timing only between passes::

    pass 1: 13626 endpoints under 10 ps
    pass 1: 15160 delay cells, 4 endpoints short of setup room
    pass 2: 2425 endpoints under 10 ps
    pass 2: 2421 delay cells, 4 endpoints short of setup room
    pass 3: 16 endpoints under 10 ps
    pass 4: 6 endpoints under 10 ps

The four endpoints left are allocator flops whose setup slack can't carry a cell, with a clock
skew of 104 ps between launch and capture. Utilization rose from 54% to 61%.

Global route
------------

The first global route stage stopped OpenROAD with a floating-point exception in the legalizer
after routing, when hold cells were inserted inside an incremental route. The stage was changed to
report hold only and was run again. The route needed 12 extra iterations to clear overflow, and
took M2 to 58%, M3 to 58%, M4 to 48%, M5 to 32%, M6 to 38% and M7 to 6%. The worst path at global
route ran from the link table through long nets behind small buffers into ``u_sched.landed``, which
run r07 examines.

Detailed route
--------------

The detailed route on M2 to M7 took 7 minutes for pin access and track assignment and then ran its
first iteration at about 10% of the block every 10 to 20 minutes, with memory rising with it::

    Completing 30% with 17795 violations.
    elapsed time = 00:22:56, memory = 31877.76 (MB).
    Completing 50% with 17795 violations.
    elapsed time = 01:00:07, memory = 35044.45 (MB).

At that pace the first iteration alone would have taken about two hours, and the memory was heading
for the 47 GB of the machine. The route was stopped, to give the machine to the frozen RTL. The
flow changes that r06 and r07 justify, SLVT in the placement repair and the electrical repair after
global route, and an RTL that meets timing more nearly, come before the next detailed route. The
delay cells are also a large part of the load: 18,234 of 144,000 cells, added because the tree
spreads by 171 ps.

Not checked in this run
-----------------------

Detailed route, fill, GDS, SPEF, the hand-off views, the project's own checks of the routed block
and the sign-off run. None of them has run on any routed block yet.
