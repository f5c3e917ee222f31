r24: clean build, capped detailed route, timing on the routed wires
===================================================================

This run built the block from an empty build folder with commit 2a5525f (flow unchanged since
df6d693, RTL since fc22f87) through ``make grt`` at 8 threads, on a build machine of the same kind
(15 cores, 47 GB, a 24 GB swap file) whose stage times lie near those of the machine of r20, not
of r23. Since the uncapped route had no chance of ending inside the session at that speed, the
route was run by hand with the flow of commit 9138150, which adds only that setting, with
``ROUTE_END_ITER=1`` at 12 threads, to give a database whose wires
can be timed. ``route_end_iter`` names the last pass counted from 0, as r12 had found, so the
route ran two passes where one was meant.

Build to global route
---------------------

Every figure through global route equals r23's, so the flow is repeatable at 8 threads across
machines.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - r23 (flow df6d693)
     - r24 (flow 2a5525f)
   * - placement estimate against global route, before repair
     - -58.5 against -117.8 ps
     - -58.5 against -117.8 ps
   * - global route, after setup repair and the hold passes
     - -17.2 ps, TNS -0.16 ns; hold +1.6 ps
     - -17.2 ps, TNS -0.16 ns (161.1 ps); hold +1.6 ps
   * - stage times (s)
     - synthesis 145, floorplan 10, scan 3, grid 89, global placement 824, placement 280, tree
       254, hold 369, shift 188, global route 1,534
     - synthesis 311, floorplan 18, scan 4, grid 162, global placement 2,294, placement 549,
       tree 846, hold 923, shift 458, global route 3,218

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (10 threads)
     - r24 (12 threads)
   * - pin access
     - 4 min 17 s
     - 7 min 44 s (1 h 32 min of CPU time)
   * - track assignment
     - 29 s
     - 58 s
   * - iteration 0
     - 50 min 22 s, 50,806 violations
     - 1 h 20 min 57 s (15 h 19 min of CPU time), 50,791 violations
   * - peak memory in iteration 0
     - 46.1 GB
     - 47.3 GB, no swap taken
   * - iteration 1
     - stopped at 10% after 7 min 22 s
     - 2 h 19 min 35 s (26 h 26 min of CPU time), 9,428 violations, peak 47.8 GB with up to
       6.6 GB of swap
   * - whole stage
     - not finished
     - 3 h 50 min 43 s (13,843 s), wires 1,269,362 um

Iteration 0 by rule, with r23's mix::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    594      0    427      0     71      0
    EOL                  0      0   3533      0    368      0    291      0     16      0      1
    Metal Spacing      704      0   1363      0   2251      0   1002      0    179      0     36
    Recheck             22      0   5934      0   3939      0   1251      0    259      0     35
    Short                0      1   3589    103    702     33    816     58    255     15    132
    eolKeepOut           0      0  20088      0   1344      0   1254      0     96      0     24

After iteration 0 the wires are 1,273,252 um long (M2 258,312, M3 401,942, M4 330,529, M5 131,509,
M6 148,534, M7 2,423 um) with 1,791,455 vias, of which 1,002,349 are M2-to-M3 vias. Nearly every
net climbs from its M1 pin through a short M2 landing to M3, so M2 holds about one landing for
each pin and few wires of its own; the end-of-line keep-out markers on M2 (20,088, 40% of the
total) sit at those landings.

The global route already puts the demand low: its final report gives M2 59.77%, M3 51.85%, M4
45.68%, M5 17.63%, M6 28.27% and M7 0.53% of their capacity, with no overflow. Nothing makes the
global router lift a net while the lower layers have room, so the adjustments of M2 and M3
(0.40 and 0.35) leave the two layers where the router's markers are densest at over half their
tracks, and M5 to M7 nearly empty. Larger adjustments on M2 and M3 are the next change to judge
at global route (layer usage, overflow, setup) and then by the first pass's markers on M2.

After iteration 1 the markers fall to 9,428, M2 keeping two thirds of them (6,415, of which
4,221 are end-of-line keep-outs and 955 end-of-line spacing), then M3 (1,758) and M4 (688). The
violation map (``r24_violation_map.png``, 2 um tiles, from ``scripts/drc_map``) no longer shows
the even spread of the first pass: the markers gather in the band between the north pins and the
macro row, where the return registers and the write-queue pool sit, at the west end of the macro
row and in a patch of the lower middle. ``r24_routed.png`` is the routed block after fill. The
finish stage, run by hand on the route database (no ECO stage), wrote the database, netlist, DEF
and SPEF and then stopped in ``save_image``, because the by-hand run lacked the Makefile's
``QT_QPA_PLATFORM=offscreen``; the picture was written again with it set. The block has 149,449
cells after fill is taken out, 324 of them SLVT (0.2%).

Sign-off timing on the routed wires
-----------------------------------

``signoff run signoff/dci.toml -D stage=6_2_route --only slack,clocks,electrical -j 8 --out
build/signoff/r24_timing`` judged the route database directly (the ECO stage has not run, and
fill does not change timing), with its own extraction, in both modes at SS, TT and FF. It is no
sign-off, and DRC, LVS and the routing check did not run. Its lines::

    OPEN  slack        33 of 36 items passed, 1030 s
          fail setup/func/SS: -0.052727 ns (at least 0), bank_write_address[24]$_DFF_P_/QN to
               u_walker.retired_awaited[3]$_DFF_P_/D; 95 of 47677 endpoints miss, by 1.781 ns in all
          fail hold/func/FF: -0.01576 ns (at least 0), u_retpath.entry_value[87]$_DFF_P_/QN to
               banks[2].u_bank.u_high.u_macro/wd_in[23]; 13 of 47672 endpoints miss, by 0.03177 ns in all
    OPEN  electrical   9 of 13 items passed, 1024 s
          fail slew/func/SS: 108 pins over; worst hold_cell29154/A 0.3673 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst hold_cell29154/A 0.3303 ns (at most 0.32)
    OPEN  clocks       13 of 16 items passed, 2896 s
          fail port_skew/func/SS/clk: 0.063152 ns (at most 0.0625), u_list.next_valid[378]$_SDFF_PP0_/CLK
               at 0.6008, mean 0.5377; 1 of 542 port registers over
          fail slew/func/TT: 79.738 ps (at most 60), occ_ready$_DFF_P_/CLK; 25 of 22570 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (one pass, sign-off run)
     - r24 (two passes, no ECO)
   * - setup at SS, func
     - -421.7 ps, 2,440 endpoints, TNS -253.6 ns
     - -52.7 ps, 95 endpoints, TNS -1.78 ns
   * - hold at FF
     - -53.3 ps, 228 endpoints
     - -15.8 ps, 13 endpoints, in both modes; SS and TT met
   * - slew over 320 ps
     - 2,191 pins at SS, 23 at TT, 11 at FF
     - 108 pins at SS, 1 at TT
   * - port skew of clk at SS
     - 87.4 ps, 78 of 542 port registers
     - 63.2 ps, 1 of 542 (limit 62.5 ps)
   * - clock slew at TT
     - 106.7 ps on 117 pins
     - 79.7 ps on 25 pins, the worst at ``occ_ready``

The global route read -17.2 ps, so the worst slack fell by 35.5 ps on the routed wires, at
another endpoint. The worst path starts at
``bank_write_address[24]``, whose SDFHx1 drives 17 fF with a 223 ps slew, and reaches the walker's
``retired_awaited`` bits through a BUFx2 with a fan-out of 24 and a chain of ten AO21 cells. Both
the slow edge and the fan-out are what the ECO stage's ``repair_design`` and ``repair_timing`` on
extracted parasitics are for. The hold misses are the pool entries into the bank macros' write
data, as in r15, 15.8 ps short at FF. The figures through the macros rest on their typical-only
views and are estimates.

The port subtrees bring the port skew from 87.4 to 63.2 ps, 0.7 ps over the limit at one
register. The clock slew at TT misses on 25 pins at the south-edge port registers, the same count
as on r19's global route, so the routed clock nets of that subtree are too long for their
drivers. The run took 48 min 19 s, the clocks check most of it.

Clock slew on the tree database
-------------------------------

``split_clock_nets`` of ``flow/clock_split.tcl`` was run on a copy of r24's ``5_1_cts.odb`` with
placement estimates, once with the typical Liberty and once with the slow, at a limit of 60 ps.
The worst clock-pin slew is 39.3 ps at TT and 59.8 ps at SS, and no net was split. r19's 92.5 ps at
TT was read on global-route parasitics, so the long clock wires appear only once the clock nets are
routed, and the split is for the ECO stage on extracted parasitics.
