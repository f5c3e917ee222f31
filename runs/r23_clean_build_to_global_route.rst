r23: clean build to global route with hold repair on many paths per endpoint
=============================================================================

This run built the block from an empty build folder with the flow and RTL of commit df6d693
(RTL unchanged since fc22f87) through ``make grt`` at the Makefile's 8 threads, and then started
``make route`` (uncapped, 10 threads). It is the first run of the hold pass at global route that
mends up to 16 failing paths into one endpoint in each of three passes.

The build machine of this run is a new one of the same kind (15 cores, 47 GB). Its stage times
are about a third of r18's and r19's at the same thread counts (global placement 824 s against
2,265 s at 8 threads in r18), so stage times of r23 and later runs are not comparable with those
before.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - r19 (flow a118582)
     - r23 (flow df6d693)
   * - cells and flops at synthesis
     - 128,564 and 22,570
     - 128,564 (same netlist size)
   * - placement, setup and hold
     - -0.9 ps; hold +9.3 ps
     - -0.9 ps, TNS -0.9 ps; hold +9.3 ps
   * - after the tree, slow corner alone
     - +0.1 ps; 513 port flops within 39.7 ps of their mean
     - +0.1 ps; 513 port flops from 562.6 to 620.9 ps, within 39.7 ps of their mean 581.2 ps
   * - after the hold stage, both corners
     - -68.5 ps, TNS -3.1 ns; hold -11.3 ps, 5,340 delay cells
     - -48.0 ps, TNS -1.36 ns; hold +0.6 ps, 5,421 delay cells
   * - after the shift-hold stage
     - not recorded
     - 6,054 delay cells in all; shift setup +442.3 ps, shift hold +10.1 ps
   * - placement estimate against global route, before repair
     - -68.8 against -134.9 ps
     - -58.5 against -117.8 ps
   * - global route, after setup repair and the hold passes
     - -102.9 ps, TNS -0.40 ns; hold -54.8 ps at FF (no hold pass)
     - -17.2 ps, TNS -0.16 ns; hold +1.6 ps (worst of SS and FF)
   * - hold passes at global route (delay cells, branches mended)
     - none
     - 913 and 332; 453 and 327; 164 and 153; no endpoint short of setup room
   * - electrical misses at global route, before and after repair
     - 139 after repair
     - 48 and 16 (slew, worst 336.1 ps against 320 ps at a fan-out buffer of the walker's scan enable)
   * - global-route wire, M2 and M3 usage, overflow
     - 1,555,324 um, 60.0% and 51.9%, 0
     - 1,555,339 um, 59.8% and 51.9%, 0
   * - cell area at global route
     - 28,672 um2, 58%
     - 28,773 um2, 59%
   * - stage times (s)
     - synthesis 465, floorplan 29, scan 7, grid 240, global placement 2,201, placement 701, tree 900, hold 1,121, shift 709, global route 2,575 (4 threads)
     - synthesis 145, floorplan 10, scan 3, grid 89, global placement 824, placement 280, tree 254, hold 369, shift 188, global route 1,534 (8 threads)

At global route the worst setup path runs from ``u_retpath.picked[53]`` to the write data of
``banks[0].u_bank.u_low`` (-17.2 ps), and the worst hold path from a pool entry
(``u_retpath.entry_value[624]``) to the same macro (+1.6 ps). This meets the condition set for
starting the detailed route: setup within 25 ps of the period and no overflow.
``r23_congestion.png`` is the global router's congestion picture and ``r23_place.png`` the
placement.

Detailed route
--------------

``make route`` (uncapped, 10 threads) started on the global-route database at 14:18 UTC.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (earlier build machine, 10 threads)
     - r23 (present build machine, 10 threads)
   * - pin access
     - 11 min 33 s
     - 4 min 17 s
   * - track assignment
     - 1 min 15 s
     - 29 s
   * - iteration 0
     - 2 h 20 min, 50,375 violations
     - 50 min 22 s (8 h 5 min of CPU time), 50,806 violations
   * - iteration 0, M2 by rule
     - end-of-line keep-out 19,986, recheck 5,775, short 3,759, end of line 3,439, spacing 1,368
     - end-of-line keep-out 20,094, recheck 5,933, short 3,589, end of line 3,528, spacing 1,368
   * - iteration 0, M3 and cuts
     - M3 recheck 3,801, spacing 2,283, end-of-line keep-out 1,459; V3 cut spacing 604
     - M3 recheck 3,940, spacing 2,256, end-of-line keep-out 1,350, short 702; V3 cut spacing 592, V4 425
   * - wire and vias after iteration 0
     - 1,272,724 um, 1,788,531 vias
     - 1,273,243 um, 1,791,460 vias
   * - memory
     - 43.4 GB
     - peak 46.1 GB of 47 GB, no swap taken

Iteration 0 leaves the same violations as r20 by layer and rule, so the shorter time is the
machine's. The memory peak leaves about 1 GB free at 10 threads, so the route keeps its thread
count. The route was still in iteration 1 when this session's runs were stopped, and the rest of
its passes, the ECO stage and the sign-off checks have not run on r23.
