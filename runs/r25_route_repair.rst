r25: repair passes on the two-pass route
=========================================

This run tried to finish r24's detailed route by a second router run on its routed database
(``build/dci/6_2_route.odb`` of r24: two whole-block passes, 9,428 violations), the split at
databases that a route longer than a session needs. It ran on the same build machine as r24
(15 cores, 47 GB, 24 GB of swap) at 12 threads, with ``flow/route_repair.tcl`` of commit 85b9882,
which drives the router one pass at a time (``detailed_route -single_step_dr``, then
``drt::step_dr`` for each pass, ``flow/route_passes.tcl``).

A second run on a routed block finds no marker
-----------------------------------------------

The router counts every net that already has wires as routed. Its first pass on such a block
(ripup mode 3, which routes only nets without wires) then routes nothing, and it finds markers
only in what it routes. Started on r24's database with no wire taken up, the pass reported 0
violations at 10% of the block after 6 min 59 s, at 23.3 GB, and was stopped. Left alone it would
have ended with no marker, and the router's schedule stops at the first pass without one, so a
plain second ``detailed_route`` on a routed block reports a clean route and changes nothing.
r18's second run, stopped in its pass 0 and read then as a restart from scratch, was most
likely this pass.

Taking up the named nets
------------------------

``flow/route_repair.tcl`` therefore takes up the wires of every signal net that the previous
route's violation report names, here 4,710 of the 4,711 signal nets in r24's 9,428 markers
(``VDD`` and ``VSS`` stay), and then runs pass 0 in ripup mode 3 with the costs of the router's
own pass 0 (size 7, offset 0, 3 maze iterations, no marker cost, following the guides), and after
it passes in ripup mode 0 (around markers only) with the costs of the router's passes 3 to 16.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - pin access on the routed block
     - 11 min 21 s (r24 on the placed block: 7 min 44 s)
     - no pin without an access point
   * - track assignment
     - 1 min 29 s
     -
   * - pass 0, ripup mode 3
     - 1 h 50 min 26 s (20 h 57 min of CPU time)
     - 35,629 violations (r24 before it: 9,428); 1,270,610 um of wire, 1,777,087 vias
   * - memory in pass 0
     - 
     - 44.6 GB at its end, peak 47.8 GB with up to 3.0 GB of swap
   * - pass 1, ripup mode 0
     - stopped at 10% after 10 min 52 s
     - no count yet (the router counts at the end of each batch of workers)

Pass 0 by rule::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      0      0      1      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0    652      0    239      0     27      0
    EOL                  0   1292      0    395      0    261      0     15      0      2
    Metal Spacing     4325   5167      0   1089      0    350      0     49      0     23
    Recheck              5   1187      0    928      0    392      0     58      0      9
    Short                0   3495    176   3027     28   1405     33    121      3     66
    eolKeepOut           0   7827      0   1695      0   1208      0     72      0      6

Rerouting 3% of the nets took as long as r24's pass 0 that routed all of them (1 h 21 min at 12
threads) and nearly as much memory, and the pass that routed nothing ran at the same rate. The
router's time therefore goes to setting up each worker rather than to the maze search: at this
block's global-route grid (GCell 0.57 um, 462 x 333) a pass has about 3,100 workers of 7 x 7
GCells, each loading the shapes of its extended box, in a block where the router's region query
holds 3.2 million M1 and 4.4 million V1 shapes against 0.18 million on M2. The memory does not
follow the nets routed or the thread count (r23 at 10 threads: 46.1 GB, r24 at 12: 47.3 GB, this
pass: 47.8 GB); it climbs through each pass while the violation count changes only at the end of
a batch of workers, which points to the workers of a batch being held until the batch ends. That
is read from the logs, not measured. In the router's source a worker is skipped for want of
markers only from pass 1 on, so every pass 0 sweeps the whole block.

The nets taken up were rerouted in the densest places of the block with fixed neighbours, no
marker cost and three maze iterations, so the pass left nearly four times the markers it started
from, 4,325 of them M1 spacing at the cell pins, where r24 had 0 on M1 after its pass 1. Commit
9ba5f12 gives pass 0 the costs of the later passes (marker cost, eight maze iterations, free of
the guides), which cost the same sweep of the block; that pass 0 has not run yet. Pass 1 started with
every dense worker holding markers, so it swept at the rate of pass 0 (10% in 10 min 52 s) and
would have ended near 04:00; it was stopped to free the machine for the global-route trials
of run r26, and its database was not written. r24's two-pass database stays the best routed one.

Conclusion for the route
------------------------

Every pass over the whole block costs 1.3 to 2.3 hours here, whatever it routes, and a repair
that starts by taking nets up pays one such pass before any marker is repaired. The route cannot
end inside a session by splitting it at databases alone. What decides its length is the number
of markers the first two passes leave and the cost of each worker, so the next changes are
those that act on them: the layer adjustments, judged at global route and by a first pass (run
r26), and a first pass of the repair with marker costs.
