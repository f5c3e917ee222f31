r32: the bridge hold-off, built from synthesis
==============================================

Commit 1ed138c changes the APB bridge (``rtl/dci_apb.v``): after its reset it starts no access in
the next two APB cycles, so an acknowledge of a request that the reset abandoned is never taken for
the next access. No earlier layout carries the change, so r32 builds the block from synthesis with
``make eco THREADS=8 ROUTE_THREADS=12`` in the checkout of commit 0effd8b, on the flow of r31
(commit 1f04b3b's flow files, unchanged since). The build machine is of the same kind as r31's
(15 cores, 47 GB, a 24 GB swap file made by hand). The function checks
(``signoff run --only lock,design,bench,mutants,coverage -j 6``) ran beside the placement stage,
which slowed that stage.

Timing through the SRAM macros rests on their typical-only views with a 10% derate, so every
timing figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures
   * - synthesis
     - 216
     - 128,352 cells in the synthesis statistics
   * - floorplan, scan, grid
     - 13, 4, 119
     -
   * - global placement
     - 1,355
     -
   * - placement
     - 485
     - setup +6.0 ps at SS, hold +9.3 ps; 140,177 cells, 22 SLVT
   * - tree
     - 458
     - setup 0.0 ps; hold before repair -164.6 ps; the 513 port registers of ``clk`` clocked from
       571.3 to 624.6 ps (mean 598.5 ps, worst from the mean 27.2 ps)
   * - hold
     - 549
     - setup -88.6 ps (TNS -2.50 ns), hold -41.9 ps, 5,508 delay cells; passes 2 to 4 left up to
       266 endpoints short of setup room, mostly the inputs of ``u_retpath.beat_data`` from
       ``ret_data``, whose port registers are clocked about 185 ps after the reference register
       at FF
   * - shift hold
     - 276
     - shift setup +399.8 ps, shift hold +10.0 ps; 6,086 delay cells in all
   * - global route
     - 2,007
     - setup -11.9 ps (TNS -0.022 ns), worst path from ``u_retpath.picked[18]`` into
       ``banks[2].u_bank.u_low``; hold +3.2 ps; no overflow; the hold passes at global route
       added 687, 229 and 37 delay cells, none short of setup room

Global-route layer usage: M2 60.2%, M3 51.2%, M4 45.5%, M5 18.0%, M6 28.2%, M7 0.54%. At global
route the build reads 5.3 ps more setup and 1.6 ps more hold than r23's and r31's (RTL of fc22f87).

The detailed route started when global route ended. The build machine was then replaced, and the
build folder went with it before the route ended, so r32 ends at global route. Pictures:
``r32_place.png`` (placement) and ``r32_congestion.png`` (global-route congestion). Run r33 repeats
the build from synthesis on the next machine.
