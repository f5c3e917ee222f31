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

The detailed route
------------------

The route stage took 8,825 s at 12 threads: pin access 5 min 5 s, pass 0 54 min 16 s (50,722
violations; r24 and r31 on the RTL of fc22f87: 50,791) and pass 1 1 h 25 min 59 s (8,689
violations; r24 and r31: 9,428), 1,265,670 um of wire, peak 47.8 GB with up to 8.3 GB of swap on
the machine. Its markers by layer are M2 6,013 (end-of-line keep-out 4,086, end-of-line spacing
853, shorts 398), M3 1,668, M4 508, M1 237, V3 169 and 94 on the other layers. The violation map
(``r33_violation_map.png``, 2 um tiles, from ``scripts/drc_map``) shows them gathered as in r24:
in the north band between the pins and the macro row, and thinly over the rest of the core.

The ECO sessions
----------------

Each session reads the extraction of its input from a session of its own (85, 89 and 81 s). The
figures are estimates from placement for the changed nets:

.. list-table::
   :header-rows: 1

   * - session
     - seconds
     - figures
   * - clock, at TT
     - 138
     - 543 port registers of ``clk``, worst from the mean 37.9 ps before and 34.3 ps after
       ``u_list.head_new[4286]`` left its skew buffer; three clock nets over 55 ps split at the
       median (the two south-edge port nets, 6 of 12 and 8 of 15 sinks, and one leaf net of
       ``u_walker.skid[4]``, 4 of 8); 22 cells changed, 67 nets taken up; hold -21.9 ps
       at TT
   * - setup, at SS
     - 213
     - setup -43.5 ps before (70 endpoints, from ``u_sched.last_member_above[6]`` into
       ``pick_group[1]``) and +0.1 ps after; pins over the 320 ps slew limit at SS from 45 (worst
       365.0 ps at ``_128640_/A2``) to 0; 92 cells changed, 206 nets taken up; hold +13.9 ps
   * - hold, at FF with SS loaded
     - 278
     - hold -46.1 ps before (into the write data of ``banks[2].u_bank.u_low``) and +5.0 ps after;
       setup +0.4 ps in this two-corner session; 220 cells changed, 491 nets taken up

The ECO route (``flow/eco_route.tcl``) was stopped as it started, since it takes more than an
hour and would not have ended inside the session, so no routed database carries the ECO
sessions' changes yet.

Sign-off timing on the routed wires
-----------------------------------

``signoff run signoff/dci.toml -D stage=6_2_route --only slack,clocks,electrical -j 6 --out
build/signoff/r33_timing`` judged the two-pass route database directly, before the ECO stage,
with its own extraction, in both modes at SS, TT and FF; it ran beside the ECO sessions. It is no
sign-off, and DRC, LVS and the routing check did not run. Its verdict is SIGNOFF PARTIAL with
slack, clocks and electrical open:

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (RTL of fc22f87, two passes, no ECO)
     - r33 (RTL of 1ed138c, two passes, no ECO)
   * - setup at SS, func
     - -52.7 ps, 95 endpoints, TNS -1.78 ns
     - -43.5 ps, 76 endpoints, TNS -0.95 ns, from ``u_sched.last_member_above[6]`` into
       ``pick_group[1]``
   * - hold at FF, both modes
     - -15.8 ps, 13 endpoints
     - -10.9 ps, 16 endpoints, from ``u_retpath.entry_value[89]`` into the write data of
       ``banks[2].u_bank.u_high``; SS and TT met
   * - slew over 320 ps at SS, each mode
     - 108 pins
     - 45 pins, the worst 365.2 ps at ``_128640_/A2``; none at TT or FF
   * - port skew of ``clk`` at SS
     - 63.2 ps, 1 of 542 port registers over 62.5 ps
     - 56.9 ps, none of 543 over (TT 43.2 ps, FF 35.8 ps); ``apb_clk`` 4.4 ps
   * - clock slew at TT
     - 79.7 ps on 25 pins
     - 99.6 ps on 32 of 22,572 pins, the worst at ``u_walker.skid_write[1]``

The slack and electrical classes took 612 and 610 s, clocks 1,768 s. Timing through the macros
rests on their typical-only views, so the setup and hold figures are estimates. The ECO sessions
above read the same setup and slew before their repair (-43.5 ps, 45 pins); their figures after
repair are estimates from placement for the changed nets until the ECO route has run.

Not run in this record: the ECO route, finish, the hand-off views, gate simulation of the final
netlist, the own checks on the routed block, ``signoff run`` and ``signoff run --release``.
