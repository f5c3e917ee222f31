Runs
====

One row for each run of the flow that decided something. Timing is at the SS corner with
placement-estimated parasitics and ideal clocks unless the row says otherwise. Hold is the worst hold
slack at SS. Overflow is the global-route overflow, and the DRC count is the router's.
``signoff.csv`` holds the figures of r34's sign-off run, as written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - flow, RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2), utilization
     - stage times (s)
   * - r01
     - flow 2aba7eb, first RTL version (uncommitted, revised before its commit)
     - placement
     - -1168 (func); -2202 (flow SDC, scan_en free)
     - -4926 (func)
     - +9.5
     - 0
     - not routed
     - 25,688, 55%
     - not recorded

   * - r02
     - flow efd7253, RTL a3fd477
     - placement
     - -705 (func)
     - -1438 (func)
     - +7.8
     - not finished
     - not routed
     - 24,351, 54%
     - not recorded

   * - r03
     - flow efd7253, RTL 2b85952
     - placement
     - -482 (func)
     - -511 (func)
     - +9.4
     - 1
     - not routed
     - 24,071, 54%
     - not recorded

   * - r04
     - flow of this record's commit, RTL 2b85952, from r03's power grid
     - global placement
     - not timed
     -
     -
     -
     - not routed
     -
     - not recorded

   * - r05
     - flow of commits 8449023 to dec2c50, RTL 2b85952
     - global route; detailed route stopped at half of its first iteration
     - -529 after hold repair (propagated clocks); -837 at global route
     - -670 after hold repair; -1,710 at global route
     - -10.2 at FF after hold repair; -4.6 at FF at global route
     - 0
     - not finished
     - 27,234, 61% after global route
     - not recorded

   * - r06
     - r05 from its global placement, SLVT allowed in the placement repair
     - placement
     - -366 (func)
     - -308 (func)
     - +9.4
     - not run
     - not routed
     - 2.8% SLVT cells
     - not recorded

   * - r07
     - r05 from its shift-hold stage, repair_design after global route
     - global route
     - -748 (global-route parasitics)
     - -1,156
     - -3.4 at FF
     - 0
     - not routed
     - +0.7% cell area
     - not recorded

   * - r08
     - flow and RTL of commit e2c5088, the frozen RTL; from placement on, flow of 0a7f7af
     - global route, stopped during the electrical repair after it
     - -200 at placement; -212 after the hold stage (propagated clocks); -621 at global route before repair
     - -5.6 at placement; -137 after the hold stage
     - +9.5 at placement; -5.6 at FF after the hold stage
     - 0
     - not routed
     - 26,322, 54% at placement
     - not recorded

   * - r09
     - r08 from its shift-hold stage, flow b1d7072 (per-layer global-route adjustments)
     - global route; detailed route stopped at 80% of its first pass
     - -503.6 at global route before repair, -542.8 after it (global-route parasitics)
     - -468 after the repair
     - -38.0 at FF after the repair
     - 0
     - 43,470 at 80% of the first pass
     - 29,837, 61% after the repair
     - not recorded

   * - r10
     - RTL 71cc187 (changed after the freeze), flow 11ccfef; placement at 6 threads, later stages at 8
     - global route
     - -143.1 at placement; -175.0 after the hold stage (propagated clocks); -654.5 at global route after repair
     - -6.0 at placement; -88 after the hold stage; -509 at global route
     - +8.8 at placement; +3.4 at FF after the hold stage; -63.3 at FF at global route
     - 0
     - not routed
     - 26,021, 53% at placement; 29,613, 60% at global route
     - not recorded

   * - r11
     - r10 after the tree, chains re-ordered by clock leaf with the flow of 26e5a81; later stages at 3 threads
     - shift-hold stage
     - -175.1 after the hold stage (propagated clocks)
     - -89 after the hold stage
     - +3.6 at FF after the hold stage, with 6,823 delay cells
     - not run
     - not routed
     - 28,532, 58% after the hold stage
     - not recorded

   * - r12
     - r10 from its global route, flow 33e212c, detailed route at 12 threads
     - detailed route, first pass ended; second pass stopped at 20%
     - not timed after the route
     -
     -
     - 0
     - 66,824 after the first pass
     - 1,576,040 um of wire
     - not recorded

   * - r13
     - RTL e3a9df2 (changed after the freeze), flow 1eba5bb, 3 threads; three placements
     - placement
     - -24.2 (third placement; -131.3 and -71.0 before)
     - -0.024
     - +7.7
     - not run
     - not routed
     - 141,140 cells after placement, 1.4% SLVT
     - not recorded

   * - r14
     - RTL 9ed5f92 and flow 97cbe7d (chains re-ordered by clock leaf), 8 threads
     - global route
     - -24.2 at placement; -180.0 after the tree; -197.7 after the hold stage (propagated clocks); -340.5 at global route after repair
     - -0.024 at placement; -6.7 after the hold stage; -167 at global route
     - -1.4 at FF after the hold stage, with 6,585 delay cells (9 endpoints short of setup room); -28.8 at FF at global route
     - 0
     - not routed
     - 28,797, 59% after the hold stage; 29,064, 59% at global route
     - not recorded

   * - r15
     - r14 from its global route (RTL 9ed5f92, flow 97cbe7d), route and later stages with the flow of 52f7808; route at 12 threads
     - detailed route (first pass), finish, GDS, views and the full sign-off run
     - -421.7 at SS on the routed parasitics (sign-off, func mode; shift mode meets setup)
     - -253.6 (sign-off)
     - -53.3 at FF, -20.0 at SS (sign-off)
     - 0
     - 68,577 after the first pass
     - 22,131.5 of cells, 59.2%; 1,614,776 um of wire
     - route 9,403 (first pass, 12 threads), finish 203, GDS 48, views 244 and 258, abstract 66, sign-off 10,980

   * - r16
     - r14's placement, flow c61dd3e (scan link buffers, root buffer at the pin, useful skew), 2 threads
     - hold stage
     - -9.4 after the tree (slow corner alone); -38.4 after the hold stage (both corners)
     - -0.03 after the tree; -0.44 after the hold stage
     - -0.7 after the hold stage, with 6,357 delay cells (3 endpoints short of setup room)
     - not run
     - not routed
     - not measured
     - not recorded

   * - r17
     - r14's placement, flow 8912094 (r16's tree stage merged), 4 threads
     - global route
     - -9.4 after the tree (slow corner alone); -38.4 after the hold stage; -314.5 at global route after repair
     - -0.03 after the tree; -0.44 after the hold stage; -282 at global route
     - -0.7 at FF after the hold stage, with 6,357 delay cells; -13.8 at FF at global route
     - 0
     - not routed
     - 29,133, 59% at global route; 1,950,594 um of global route
     - tree 648, hold 967, shift 650, global route 3,094 (4 threads)

   * - r18
     - RTL 9ed5f92, flow ea22dba (M5 straps at 10.8 um, spread pins, centred register files, timing- and routability-driven placement, setup repair after the tree and at global route); 8 threads, route at 10
     - first detailed-route pass (10 threads)
     - +2.7 at placement; 0.0 after the tree; -33.1 after the hold stage; +0.1 at global route after repair
     - 0 at placement; 0 at global route after repair
     - +2.2 at FF after the hold stage, with 7,397 delay cells; -36.2 at FF at global route
     - 0
     - 49,311 after the first pass
     - 28,717, 58% at global route; 1,584,512 um of global route, 1,301,990 um routed
     - synthesis taken from r14, floorplan 24, scan 7, grid 232, global placement 2,265, placement 815, tree 793, hold 984, shift 435, global route 1,073, route 9,091 (pin access 813)

   * - r19
     - RTL of fc22f87 (registered has-next updates, retire-pick address, release lines), flow a118582 (r18's flow with port subtrees); 4 threads
     - global route
     - -0.9 at placement; +0.1 after the tree; -68.5 after the hold stage; -102.9 at global route after repair (core reset tree only)
     - -0.001 at placement; -0.40 at global route after repair
     - -11.3 at FF after the hold stage, with 5,340 delay cells; -54.8 at FF at global route
     - 0
     - not routed
     - 28,672, 58% at global route; 1,555,324 um of global route
     - synthesis 465, floorplan 29, scan 7, grid 240, global placement 2,201, placement 701, tree 900, hold 1,121, shift 709, global route 2,575

   * - r20
     - r19's shift-hold database (RTL of fc22f87), flow 914b455 (hold pass at global route, chains at the endpoints); 10 threads
     - detailed route, stopped at 20% of iteration 1
     - +0.04 at global route after setup repair; -85.4 after the hold pass
     - -2.73 at global route after the hold pass
     - -15.0 at FF at global route, with 891 delay cells
     - 0
     - 50,375 after iteration 0
     - 1,272,724 um routed after iteration 0
     - global route 2,400; pin access 693, track assignment 75, iteration 0 8,400 (10 threads)

   * - r21
     - r19's shift-hold database, flow c35d128 (hold chains on the branch with setup room, two passes); 4 threads
     - global route
     - 0.0 at global route after the hold passes
     - 0
     - -44.7 at FF at global route, with 1,029 delay cells on 314 branches
     - 0
     - not routed
     - 1,555,324 um of global route
     - global route 3,300

   * - r22
     - r19's shift-hold database, flow a18922a (16 paths per endpoint, three passes); 10 threads
     - global route, crashed in the hold pass (exit status 139 after 2,814 s)
     - not measured
     -
     -
     -
     - not routed
     -
     - not recorded

   * - r23
     - clean build of df6d693 (RTL unchanged since fc22f87), on a new build machine; 8 threads, route at 10
     - detailed route, stopped in iteration 1
     - -0.9 at placement; +0.1 after the tree; -48.0 after the hold stage; -17.2 at global route after repair and the hold passes
     - -0.001 at placement; -1.36 after the hold stage; -0.16 at global route
     - +0.6 after the hold stage, with 5,421 delay cells; +1.6 at global route (worst of SS and FF)
     - 0
     - 50,806 after iteration 0
     - 28,773, 59% at global route; 1,555,339 um of global route
     - synthesis 145, floorplan 10, scan 3, grid 89, global placement 824, placement 280, tree 254, hold 369, shift 188, global route 1,534; pin access 257, track assignment 29, iteration 0 3,022 (10 threads; new machine)
   * - r24
     - clean build of 2a5525f (flow of df6d693, RTL of fc22f87) to global route, route with 9138150's cap; slower build machine; 8 threads, route at 12 with ``ROUTE_END_ITER=1``
     - detailed route, two passes
     - -17.2 at global route after repair and the hold passes (as r23)
     - -0.16 at global route
     - +1.6 at global route (worst of SS and FF)
     - 0
     - 50,791 after iteration 0, 9,428 after iteration 1
     - as r23; 1,269,362 um of routed wire
     - synthesis 311, floorplan 18, scan 4, grid 162, global placement 2,294, placement 549, tree 846, hold 923, shift 458, global route 3,218; pin access 464, track assignment 58, iteration 0 4,857, iteration 1 8,375, stage 13,843 (12 threads)
   * - r25
     - flow 85b9882 on r24's two-pass database (RTL fc22f87); 12 threads
     - repair passes of the detailed route, stopped in pass 1
     - as r24
     - as r24
     - as r24
     - 0
     - 9,428 before; 35,629 after pass 0, which rerouted the 4,710 signal nets named by r24's markers
     - as r24; 1,270,610 um of routed wire
     - pin access 681, track assignment 89, pass 0 6,627; pass 1 stopped at 10% after 652
   * - r26
     - flow 9ba5f12 (adjustments 0.60, 0.50, 0.30 on M2 to M4), RTL fc22f87, from r24's tree database; 8 threads, route at 12 with ``ROUTE_END_ITER=0``
     - detailed route, one pass
     - -60.6 at global route after repair and the hold passes (-107.5 before repair)
     - -0.40 at global route
     - +7.7 at global route (worst of SS and FF)
     - 0
     - 43,197 after pass 0 (r24: 50,791)
     - as r24; 1,283,023 um of routed wire
     - global route 3,496; pin access 493, pass 0 4,592, stage 5,226 (12 threads)
   * - r27
     - flow of fd9400e (ECO stage), RTL fc22f87, on r24's two-pass database; 8 threads, route at 12
     - ECO sessions at TT, SS and FF; their databases hold thousands of markers in a window where r24's holds 5 (from the extraction before each write, shown afterwards), so the route of their 803 nets was stopped at 40% of pass 0
     - -52.7 before the setup session, +0.9 after it (estimated for the changed nets)
     - -1.76 before; 0 after (estimated)
     - -52.5 at FF before the hold session, +5.1 after it (estimated)
     - 0
     - 2,384,424 at 30% of the ECO route's pass 0
     - as r24, with 2 clock buffers, 26 cells swapped to SLVT, 26 buffers and 111 hold buffers added
     - clock session 391, setup session 628, hold session 424 (8 threads)
   * - r28
     - flow of c564570 (extraction in a session of its own), RTL fc22f87, on r24's two-pass database; 8 threads, route at 12
     - ECO sessions, ECO route pass 0, finish, views, own checks and ``signoff run`` (all layout and timing classes); setup missed because the hold session at FF alone buffered the banks' write data
     - -44.9 at SS, 39 endpoints (sign-off); the hold session's database read -45.7 estimated
     - -0.42 (sign-off)
     - met at SS, TT and FF in both modes (sign-off)
     - 0
     - 20,249 after the ECO route's pass 0; sign-off's routing check 10,807 markers, 1,653 shorts, no open
     - 149,588 cells, 350 SLVT; 1,269,998 um of routed wire
     - extractions 156, 152, 149; clock session 222, setup 350, hold 256; ECO route 6,427 (pass 0 5,559); finish 193; views 783, GDS 37; sign-off timing 3,888, layout 2,607, routing 3,766
   * - r29
     - flow of 1a0e1d4 (median clock split, hold session at FF with SS loaded), RTL fc22f87, on r24's two-pass database; 8 threads
     - ECO sessions only (not routed: the release build's route held the memory); the causes of r28's slew pins (scan enable's tree under case analysis) and port skew miss (a chain head behind skew buffers) read from the reports
     - -52.7 before the setup session, +0.9 after it, -2.4 after the hold session (estimated; +2.5 timed at SS alone)
     - -0.008 after the hold session (estimated)
     - -54.1 at FF before the hold session, +5.1 after it (estimated)
     - 0
     - not routed
     - as r28, with 107 hold buffers in place of 111
     - extractions 204, 239; clock session 281, setup 392, hold 554 (8 threads)
   * - r30
     - release build: clean clone, through global route on a4cbae4, route and ECO sessions on eba81d8 (flow of 4854b67 and 4044109: scan ports freed for the setup session's repair, port registers moved off skew buffers); 8 threads, route at 12
     - ECO sessions; the build folder was lost with its build machine before the ECO route
     - +0.9 after the setup session, -2.4 after the hold session in its two-corner session (estimated)
     - not recorded
     - -24.9 at TT after the clock session, +5.0 at FF after the hold session (estimated)
     - 0
     - 50,791 after pass 0, 9,428 after pass 1 (route byte-identical to r24's)
     - as r24 through the route
     - global route 3,519; route 14,342 (12 threads, peak 47.8 GB); extractions 167, 237, 157; clock session 236, setup 458, hold 406 (8 threads)
   * - r31
     - release build: ``make signoff`` in a clean clone of 1f04b3b (flow as r30) on a new build machine; 8 threads, route at 12
     - ECO route, pass 0; finish was running at the session's end, and the build folder was then lost with its build machine
     - -17.2 at global route (as r23); +0.9 after the setup session, -2.4 after the hold session in its two-corner session (estimated, as r30)
     - -0.16 at global route
     - +1.6 at global route; -24.9 at TT after the clock session, +5.0 at FF after the hold session (estimated)
     - 0
     - 50,791 after pass 0, 9,428 after pass 1 (as r24); 20,391 after the ECO route's pass 0
     - 140,721 cells at placement, 28 SLVT (as r23)
     - synthesis 219, floorplan 12, scan 3, grid 134, global placement 1,451, placement 337, tree 401, hold 529, shift 260, global route 2,187; route 9,844 (pin access 348, pass 0 3,616, pass 1 5,783; peak 47.8 GB); extractions 88, 85, 85; clock session 138, setup 221, hold 277; ECO route 4,655 (pass 0 4,185)
   * - r32
     - ``make eco`` on 0effd8b (RTL of 1ed138c: the bridge hold-off; flow as r31); 8 threads, route at 12
     - global route; the detailed route was running when the build folder was lost with its build machine
     - +6.0 at placement, -88.6 after hold repair, -11.9 at global route (estimated)
     - -0.022 at global route
     - +9.3 at placement, +3.2 at global route
     - 0
     - not routed
     - 140,177 cells at placement, 22 SLVT
     - synthesis 216, floorplan 13, scan 4, grid 119, global placement 1,355, placement 485 (beside the function checks), tree 458, hold 549, shift 276, global route 2,007
   * - r33
     - ``make eco`` on 0effd8b (RTL of 1ed138c; flow as r31), from synthesis on a new build machine, resumed in the next session; threshold-swap stage of ce34911 and 68451cd; 8 threads, route at 12
     - ECO route pass 0, threshold swaps, finish, views, own checks and ``signoff run`` with every class: SIGNOFF OPEN with routing, DRC, LVS and clock slew open
     - -11.9 at global route (as r32); -43.5 in sign-off on the two-pass route; -22.5 after the ECO route; +4.4 after the threshold swaps (sign-off)
     - -0.022 at global route; -0.95 on the two-pass route; -0.139 after the ECO route; 0 after the swaps (sign-off)
     - +3.2 at global route; -10.9 at FF on the two-pass route; +1.2 at FF after the ECO route and after the swaps (sign-off)
     - 0
     - 50,722 after pass 0, 8,689 after pass 1, 18,961 after the ECO route's pass 0; sign-off's routing check 9,146 markers, 1,188 shorts, no open
     - 140,177 cells at placement, 22 SLVT (as r32); final 148,514 cells, 1,104 SLVT; 1,266,206 um of routed wire
     - synthesis 214, floorplan 14, scan 5, grid 126, global placement 1,382, placement 471, tree 496, hold 622, shift 323, global route 2,061; route 8,825 (pin access 305, pass 0 3,256, pass 1 5,159; peak 47.8 GB); extractions 85, 89, 81, 82; clock session 138, setup 213, hold 278; ECO route 4,096; threshold swaps 309 and 305; finish 125; views and abstract 582, GDS 26; sign-off 4,323 (after the ECO route) and about 3,670 (final), -j 12
   * - r34
     - ``make`` to ``7_final`` on b428749 (RTL of 1ed138c): r33's build through the two-pass route, the ECO stage made again with the clock split moving its driver and the sessions reading the parasitics first; 8 threads, route at 12
     - ECO route pass 0, threshold swaps, finish, views, own checks and ``signoff run`` with every class: SIGNOFF OPEN with routing, DRC and LVS open
     - -43.5 before the setup session (as r33); -23.5 after the ECO route (threshold-swap stage); +1.7 after the swaps (sign-off)
     - 0 after the swaps (sign-off)
     - +5.0 after the hold session (estimated); +5.2 at FF after the swaps (sign-off)
     - 0
     - 18,965 after the ECO route's pass 0; sign-off's routing check 9,180 markers, 1,173 shorts, no open
     - final 148,513 cells, 1,065 SLVT; 1,266,083 um of routed wire
     - extractions 68, 68, 74; clock session 128, setup 203, hold 223; ECO route 3,417 (pass 0 3,087; peak 47.8 GB); threshold swaps 233; finish 92; views and abstract 407, GDS 21; sign-off about 3,580, -j 12

Records: `r01 <r01_first_placement.rst>`__, `r02 <r02_split_placement.rst>`__, `r03 <r03_registered_retire.rst>`__, `r04 <r04_apb_chain_ports.rst>`__, `r05 <r05_first_route.rst>`__,
`r06 <r06_slvt_setup_repair.rst>`__, `r07 <r07_repair_after_global_route.rst>`__,
`r08 <r08_frozen_placement.rst>`__, `r09 <r09_route_attempt.rst>`__,
`r10 <r10_post_freeze_placement.rst>`__, `r11 <r11_scan_leaf_order.rst>`__, `r12 <r12_first_detailed_route.rst>`__,
`r13 <r13_registered_masks_placement.rst>`__, `r14 <r14_reordered_chains_to_global_route.rst>`__,
`r15 <r15_first_routed_block.rst>`__, `r16 <r16_clock_tree_skew.rst>`__, `r17 <r17_new_tree_to_global_route.rst>`__,
`r18 <r18_grid_pins_placement.rst>`__, `r19 <r19_registered_updates_to_global_route.rst>`__,
`r20 <r20_hold_at_global_route.rst>`__, `r21 <r21_hold_branches.rst>`__, `r22 <r22_hold_paths_crash.rst>`__,
`r23 <r23_clean_build_to_global_route.rst>`__, `r24 <r24_two_pass_route.rst>`__, `r25 <r25_route_repair.rst>`__,
`r26 <r26_layer_adjustments.rst>`__, `r27 <r27_eco_on_two_pass_route.rst>`__,
`r28 <r28_eco_route_and_signoff.rst>`__, `r29 <r29_eco_sessions_split_and_hold.rst>`__, `r30 <r30_release_build_to_eco_sessions.rst>`__,
`r31 <r31_release_build_new_machine.rst>`__, `r32 <r32_bridge_hold_off_build.rst>`__, `r33 <r33_bridge_hold_off_rebuild.rst>`__, `r34 <r34_clock_split_driver.rst>`__.
