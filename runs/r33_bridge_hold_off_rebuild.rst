r33: the bridge hold-off, built again from synthesis
=====================================================

The build machine of r32 was replaced with its build folder during r32's detailed route, so r33
starts the same build again from an empty build folder: ``make eco THREADS=8 ROUTE_THREADS=12``
in the checkout of commit 0effd8b (RTL of 1ed138c, flow as r31 and r32), on a machine of the same
kind (15 cores, 47 GB, a 24 GB swap file made by hand).

Timing through the SRAM macros rests on their typical-only views with a 10% derate, so every
timing figure below is an estimate.

Through global route every figure equals r32's, so the flow repeats exactly at its pinned thread
counts on this machine too:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures
   * - synthesis
     - 214
     - 128,352 cells in the synthesis statistics
   * - floorplan, scan, grid
     - 14, 5, 126
     -
   * - global placement
     - 1,382
     -
   * - placement
     - 471
     - setup +6.0 ps at SS, hold +9.3 ps; 140,177 cells, 22 SLVT
   * - tree
     - 496
     - setup 0.0 ps, hold before repair -164.6 ps
   * - hold
     - 622
     - setup -88.6 ps (TNS -2.50 ns), hold -41.9 ps, 5,508 delay cells
   * - shift hold
     - 323
     - shift setup +399.8 ps, shift hold +10.0 ps; 6,086 delay cells in all
   * - global route
     - 2,061
     - setup -11.9 ps (TNS -0.022 ns), hold +3.2 ps, no overflow

The CI command of commit 753b0b6 (the same RTL, bench and flow files) ran beside synthesis and
global placement (``.ci/run`` in a clean clone with an empty HOME, 4 threads, 11 min 36 s): bench,
mutants (27 of 30, 19 of 20 in control) and coverage pass, and so do the flow checks through
global placement.
