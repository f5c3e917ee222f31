# Arosa-DCI

Arosa-DCI is the descriptor completion interleaver of a 400 Gb/s SmartNIC. It takes descriptor fetch
requests for 512 host queues, gives every descriptor a slot in a 1,024-slot buffer, issues read tags to
the DMA read engine, puts the descriptors that return out of order back in ring order, and releases them
at a pace set by the consumer's occupancy events. It is one flat hardened block, `dci`, on ASAP7 at
800 MHz, with eight 256x64 SRAM macros and four 128x64 register files. The chip carries four instances.

![routed block, run r28](runs/r28_routed.png)

The block is not signed off. The RTL of commit e2c5088 was frozen with a core of 261.36 x 187.92 um
(die 263.52 x 190.08 um), fixed from its synthesized area at 52% utilization and 1.4:1. Since then
the RTL has changed only for reasons given by run reports, and the outline has stayed fixed. The
layout and timing rows of the table below come from run r28: r24's two-pass route, the ECO stage
(clock slew at TT, setup at SS, hold at FF on the extracted parasitics) and the ECO route of the
nets it changed, finish, the hand-off views, the project's own checks and `signoff run` with every
layout and timing class, on the flow of commit c564570. It fails on setup (-44.9 ps at SS), slew
(16 pins), clock port skew and clock slew, DRC, LVS shorts and the routing check, as listed in
`signoff/pending`; hold is met at every corner, and IR drop, grid, macros and placement pass.
The present RTL adds one change to r28's: the APB bridge starts no access in the two APB cycles
after its reset (commit 1ed138c), so that an acknowledge of a request that the reset abandoned is
never taken for the next access. Run r33 builds it from synthesis on the flow of the release
builds r30 and r31 (`runs/r33_bridge_hold_off_rebuild.rst`; r32 reached global route with the same figures
before its build folder was lost, `runs/r32_bridge_hold_off_build.rst`). Its two detailed-route
passes leave 8,689 violations (r24: 9,428). Sign-off timing on that route, before the ECO stage,
reads setup -43.5 ps at SS, hold -10.9 ps at FF and 45 pins over the slew limit at SS (r24:
-52.7 ps, -15.8 ps, 108 pins); these are estimates through the macros' typical views. Its ECO
sessions read +0.4 ps of setup and +5.0 ps of hold, estimated for the changed nets, but their
route, finish and the full sign-off run have not run on the present RTL, so the table below still
gives r28's figures.

Three different attempts at a complete detailed route have missed on the present build machine,
where each pass of the router over the block takes 1.3 to 2.3 hours: r15's single pass, r24's two
passes after the grid, pin and placement changes of r18, and r25's repair passes on r24's route,
with r26's larger layer adjustments giving only 15% fewer markers in the first pass. As the
requirements provide, the routing, DRC and LVS rows therefore stay open with their best figures,
the route stage ends after the router's two whole-block passes (r24: 9,428 violations), and the
ECO stage, the hand-off views and the release go on from that database.

Run r18 changed the power grid, the pins, the macro floorplan, placement and the tree from the
causes that r15's reports gave, and meets setup at global route (+0.1 ps at SS after repair,
against -314.5 ps in r17) with 19% less wire, no overflow and hold at -36.2 ps at FF
(`runs/r18_grid_pins_placement.rst`). Run r23, a clean build of commit df6d693 (RTL of fc22f87),
reads -17.2 ps of setup at SS and +1.6 ps of hold at global route, with no overflow
(`runs/r23_clean_build_to_global_route.rst`). Run r24 repeated r23's build on a slower build
machine with the same figures through global route, and ran a detailed route capped at two passes
so that its wires can be timed (`runs/r24_two_pass_route.rst`). Run r25 took up the wires of
the nets that r24's markers name and rerouted them, which left more markers than before
(`runs/r25_route_repair.rst`), and run r26 judges larger global-route adjustments on M2 to M4
by the router's first pass: 15% fewer markers for 43.4 ps of setup at global route
(`runs/r26_layer_adjustments.rst`). Run r27 is the ECO stage's first run, on r24's route: a clock
session at TT, a setup session at SS and a hold session at FF on the extracted parasitics, whose
databases turned out unfit to route, since the extraction before each write changes the wires
(`runs/r27_eco_on_two_pass_route.rst`). Run r28 repeats it with the extraction in a session of its
own, routes the 803 changed nets and runs sign-off on the result
(`runs/r28_eco_route_and_signoff.rst`). The bench, mutant and coverage rows come from CI runs;
no single build has yet been judged by every class of the sign-off command. Run r29 ran the ECO
sessions with the fixes for r28's slew pins and port skew miss on r24's route, and runs r30 and
r31 are release builds (`runs/r29_eco_sessions_split_and_hold.rst`,
`runs/r30_release_build_to_eco_sessions.rst`, `runs/r31_release_build_new_machine.rst`).

## Targets and results

Bench, mutant and coverage figures come from `signoff run signoff/dci.toml --only
lock,design,bench,mutants,coverage` on commit 0effd8b (the bridge's hold-off and its bench
cases); the CI run of commit fc22f87 and r15's full sign-off run on commit 52f7808 gave the same
mutant figures. Layout figures come from the runs named in
the table, at the SS corner with placement-estimated parasitics and ideal clocks unless the row
says otherwise. Timing through the SRAM macros rests on their typical-only views with a 10% derate,
so those figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| release rate, four or more ready queues | 1000 per mille | 1000 | bench `workload` |
| release rate, exactly four ready queues | 1000 per mille | 1000 with all data landed, 1000 while the queues refill | bench `workload` |
| release latency, return to `desc_valid` | at most 10 cycles | 8 | bench `latency` |
| burst at two descriptors a beat, one bank | 4·WRQ_DEPTH = 8 beats | 9 | bench `burst` |
| mutants caught | 85% of all, 70% of control | 27 of 30, 19 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 100% lines (854 of 854), 99.67% branches (301 of 302) | signoff `coverage` |
| standard cells at synthesis | first estimate about 49,000; corrected plan 130,000 | 128,564 (121,843 logic cells), 22,570 flops | r19 synthesis (RTL of fc22f87); r13: 128,445 |
| setup at SS, functional mode | WNS 0 | -44.9 ps, TNS -0.42 ns, 39 endpoints, from `u_retpath.picked` into the write data of `banks[1].u_bank.u_low` (estimate: through the macros' typical views), after the ECO stage and its route; shift mode meets setup; r24 without the ECO stage: -52.7 ps | r28 `signoff run`, timing classes |
| hold at SS and FF, propagated clocks | 0 | met at SS, TT and FF in both modes, after the ECO stage's 111 hold buffers at FF; r24: -15.8 ps at FF | r28 `signoff run`, timing classes |
| utilization | 52% at the floorplan | 50.9% from the synthesized area (r10), 58.6% after routing | r28 `signoff run`, placement |
| SLVT share | at most 28% of cells | 0.23% (350 of 149,588 cells) | r28 `make check-physical` |
| slew and capacitance | the cells' Liberty limits | 16 pins over the 320 ps slew limit at SS (worst 340.2 ps), capacitance met; r24: 108 pins | r28 `signoff run`, timing classes |
| port budgets, drivers, loads, exceptions | the locked limits | pass | `signoff run --early` on r10's global placement |
| floorplan and scan targets | pins by edge, mirrored bank pairs, keep-outs, 16 chains, M7 reservation blockages, frozen outline | pass | `make check-floorplan` on r10's global placement |
| no 256x128 view | none in netlists, databases or settings | pass | `make check-no-256x128` |
| scan shift through every chain | 16 chains | pass on the final netlist, 22,570 flops in 1,562 cycles, in the order re-made after the tree | r28 `make scan-sim-final` |
| static IR drop | at most 3% per rail | 2.55% on VDD, 2.56% on VSS (17.9 mV at `u_list.u_link0`, 98.7 mW; estimate: the macros' power is their stated figure); r15 on the denser grid before r18: 1.05% | r28 `signoff run`, layout classes |
| DRC | the kit's deck, no class of error beyond a stock block's | 9 judged rules fail with 185 markers on 108 of 540 windows (M4.S.2 92, M4.AUX.3 32, V4.S 20); r15: 18 of 21 rules | r28 `signoff run`, layout classes |
| routing rules | the technology LEF's rules, no open or short | 29 of 33 items fail, 10,807 markers and 1,653 shorts; no net open; r15: 59,055 markers | r28 `signoff run --only routing` |
| LVS | every pin on its net | 582 shorts, one of them between VDD and VSS; r15: 3,727 | r28 `signoff run`, layout classes |
| routed M7 reservation | no M7 shape on a reserved track | pass, 0 shapes on the 1,373 reserved tracks, on the layout and on the abstract | r28 `make check-m7`, `make check-m7-abstract` |
| four-state simulation | no control output unknown after reset | pass | r28 `make four-state` |
| clock port skew and clock slew | 62.5 ps at port registers, 60 ps slew | port skew 63.2 ps at SS (1 of 542 port registers); clock slew 158.1 ps at TT on 6 pins at south-edge port registers after the ECO clock split; r24: 63.2 ps and 79.7 ps on 25 pins | r28 `signoff run`, timing classes |
| clock tree at SS, routed | (reported) | flop insertion delay 506.3 to 660.8 ps; macro clock pins 544.9 to 630.0 ps | r28 `make check-physical` |

The write-queue depth is 2 by default, the smallest accepted, which gives the fewest cells. The
first estimate of about 49,000 cells left out most of the per-slot and per-queue logic and the
allocator's searches, so the plan was corrected to 130,000 cells; the specification's table of
cells and flops by unit gives the figures (`make cells-by-unit`).

## Open items

- Detailed route. No run has ended its detailed route, and three different attempts have missed
  (see the introduction). Each pass over the whole block costs 1.3 to 2.3 hours on the present
  build machine at 12 threads, whatever it routes, and peaks at 46 to 49 GB whatever the thread
  count; in r27 the router alone, without the timer, reached 48.8 GB at 20% of an incremental
  pass. Run r24 took 1 h 21 min for pass 0 (50,791 violations, 40% of them M2 end-of-line
  keep-outs at the landings of the M1 pins) and 2 h 20 min for pass 1 (9,428 violations, gathered
  in the band between the north pins and the macro row) (`runs/r24_two_pass_route.rst`). A second
  router run on a routed block finds markers only where it routes, so on its own it reports a
  clean route and changes nothing. Run r25 took up the wires of the 4,710 nets named by r24's
  markers and rerouted them around the wires that stand: pass 0 took 1 h 50 min and left 35,629
  violations (`runs/r25_route_repair.rst`). Larger global-route adjustments on M2 to M4 (r26)
  gave the first pass 15% fewer markers but cost 43.4 ps of setup at global route, so the
  adjustments stay at r24's values (`runs/r26_layer_adjustments.rst`). The ECO route of r28 routed
  803 nets in one pass 0 (1 h 47 min, 20,249 violations, 4,317 of them M1 spacing of clock nets that
  the router, unlike sign-off, holds to their non-default rule), and DRC, LVS and the routing check
  stay open on that route (`runs/r28_eco_route_and_signoff.rst`).
- Setup. Run r23 reads -17.2 ps at SS at global route after setup repair and the hold passes
  (TNS -0.16 ns), from `u_retpath.picked` into the write data of `banks[0].u_bank.u_low`. Its
  placement estimate and global route agree within 59.3 ps before repair (r18: 16.4 ps). The
  core reset tree that missed by 102.9 ps in r19 meets the period since the don't-use list is set
  again after each SLVT release (r20). On r24's two-pass route, without the ECO stage, sign-off
  reads -52.7 ps at SS (95 endpoints), from `bank_write_address` through a fan-out of 24 into the
  walker's `retired_awaited` bits, and -15.8 ps of hold at FF at the banks' write data.
- Hold. The hold pass at global route puts delay cells on the pin of each failing path nearest
  its end that has the setup room, for up to 16 failing paths into one endpoint in each of three
  passes. At the banks' write data, chains at the endpoint cost 85.4 ps of setup (r20) and one
  path an endpoint a pass left -44.7 ps at FF (r21); r23 meets hold at +1.6 ps (worst of SS and
  FF, global-route parasitics) with 1,530 delay cells in the three passes. The ECO stage
  (`flow/eco.tcl`, `make eco`) repairs on the extracted parasitics of the routed block, one corner
  a session: clock slew at TT, setup, slew and capacitance at SS, hold at FF, and then
  `flow/eco_route.tcl` routes the nets that the three sessions took up. On r24's route (r27) the
  setup session reads -52.7 ps before and +0.9 ps after its repair, and the hold session -52.5
  ps at FF before and +5.1 ps after 111 hold buffers, both estimated for the changed nets from
  their placement. In r27 the databases that the sessions wrote were not fit to route, since
  `extract_parasitics` changes the wires before the write; `flow/extract.tcl` now extracts in a
  session that writes only the SPEF. In r28 sign-off meets hold at every corner after the ECO
  route, but reads -44.9 ps of setup at SS: the hold session at FF alone buffered the banks' write
  data, which took the setup session's +0.9 ps to -45.7 ps (estimated). The hold session now loads
  SS beside FF; on r24's route (r29) its database reads +2.5 ps of setup when timed at SS alone,
  with hold at +5.1 ps at FF (estimated, not yet routed; `runs/r28_eco_route_and_signoff.rst`,
  `runs/r29_eco_sessions_split_and_hold.rst`).
- Slew. All 16 of r28's pins over the slew limit at SS are on the scan enable's buffer tree, which
  the ECO setup session's `repair_design` left alone, since the func SDC holds `scan_en` at 0; the
  session now frees the scan ports for that repair, as placement does (r29, not yet routed).
- Clocks. The port flops of each edge have a subtree of their own, and on r23's tree the 513
  port flops lie within 39.7 ps of their mean at placement parasitics (limit 62.5 ps). On r19's
  global route the clock pins' slew at TT reached 92.5 ps on 25 pins of two south-edge port
  nets, each a BUFx12f driving 12 to 15 spread flops (`make clock-reports`, against the 60 ps
  limit). `flow/clock_split.tcl` splits such leaf nets behind a copy of their driver. On r24's
  tree database with placement estimates it split nothing, since the misses come with the routed
  clock wires. In the ECO stage's clock session on r24's extracted parasitics (r27) it split the
  two south-edge port nets (12 and 15 sinks, 64.4 and 79.7 ps at TT); the moved halves then
  hang on the long input wire of the copy, which left hold at -17.2 ps at TT and -27.2 ps at SS
  (estimated) on paths between the port registers and their neighbours, for the hold session to
  repair. After the route (r28) sign-off reads 158.1 ps of clock slew at TT on 6 of those pins, the
  worst at `count_release`: the split moved the sinks farthest from the driver, which lay on both
  sides of it, so the copy stands 97 um from `count_release` (126.1 ps there from placement, which
  the clock session did not check). The split now cuts the sinks' box at its median, and its copies'
  nets read 9.5 ps at most from placement; that split has not been routed yet. Sign-off counts
  542 port registers of `clk`, the flow's tree stage 513: the other 29 are the scan chains' heads
  and tails, and the tree stage's useful-skew pass, which skips port registers by the flow's list,
  put chain 6's head `u_list.next_valid[378]` behind two skew buffers, r28's one port skew miss.
  The ECO clock session now puts port registers, chains included, back in front of any skew
  buffer (r29, not yet routed); the tree stage's list is unchanged, since changing it would
  rebuild the block from the tree.
- The walker's pick loop (link register file read, W4 terms, landed lookup and arbiter) and the
  allocator's `free_odd` and `free_even` loop keep their one-cycle paths. They meet at global route
  in r18 and r19 within 2 ps.
- The chip's global router widens the abstract's M7 obstructions by 0.072 um, which closes the
  slots over the reserved tracks, so in a trial top it routed around the block. The integration
  notes ask the chip to lay its buses before global route.
- The block has 128,564 cells at synthesis (r19) against the planned 130,000 and the
  requirements' first estimate of about 49,000. The specification's table of cells and flops by
  unit gives the reason (`make cells-by-unit`).
- Two mutants survive the bench, within its limits. The clock pin of one head-row clock gate inverted
  (`dci_clock_gate.v`) only moves the capture edge of a row whose data is stable then. The load enable
  of `u_list.w2_field` stuck at 1 (`dci_list.v`) changes the register only in cycles without a release
  in W2, when its value reaches no enabled read and no valid W3 register, so no port sees it. One branch
  is not covered (`dci_apb.v`, the access phase ending without `psel` and `penable`), because an APB3
  master holds them until `apb_pready`.
- On commit fc22f87 the bench catches 27 of 30 mutants and 19 of 20 in control logic (`--only
  lock,design,bench,mutants,coverage`). Besides the two above, two survive. Bit 10 of the free
  count after a take stuck at 0 (`dci_alloc.v`) is equivalent, because the count never exceeds
  1,024 and a slot freed in the same cycle was not free, so the new count is at most 1,023. The
  proof does not finish in its time, so the mutant counts as a survivor. Bit 0 of the reset value
  of bank 1's retire pointer stuck at 0 (`dci_retpath.v`) starts that bank's first rotation after a
  reset at entry 13 instead of entry 0. The rotation and its one-round bound still hold, and the
  specification fixes neither the first entry of a rotation nor the pool entry a lane takes, so the
  two bank-1 writes it can swap give no wrong result at the ports.
- The 12 bench runs, five of them with a hazard test chained after them, took 41 s together in
  the function run of commit 0effd8b, beside a placement at 8 threads, and 35.3 s in a bench-only
  run of the same commit's bench. The sign-off command notes runs over 40 s, since mutants and gate simulation repeat
  them. The `order` run, which streams two
  descriptors of every queue alone and lands the late heads two in a beat, takes 21,871 of their
  93,740 cycles.
- The lone-queue check of the `order` run lands each queue 7 cycles after the previous one has
  landed, which is after the previous queue's second W1. A longer path from return to pick needs
  a wider spacing, otherwise the next queue is ready in that W1 and the check no longer sees the
  pending last grant alone.
- Of the `apb_reset` run's one-edge APB reset cases, only those whose next access is set up at
  edge `f` would catch a bridge that takes an abandoned access's acknowledge for the next one (on
  the bridge before commit 1ed138c, 5 of them fail with `apb_pready` at `f + 4`). Setups at
  `f + 1` and `f + 2` and resets two edges after the setup pass on either bridge. How often the
  completion falls at `f + 9` or `f + 10` rather than `f + 8` is not counted.
- The arbiter sweep of the `order` run relies on the six-entry output skid: a change of the skid depth
  needs its filler count changed with it.
- ABC maps without a delay target, because its script in `flow/synth.tcl` leaves out `{D}`.
- The M6-to-M8 via stacks are placed by the project's own script. In r15's deck run the only judged
  rule on V6 to V8 was the V6 spacing, with 2 markers at (171.57, 33.68) and (43.92, 131.44) um,
  not yet traced to a stack or to a signal via beside one.

## Release

Release 1.0 has not been made. It is one `make signoff` from a clean checkout of the release
commit, followed by `signoff run signoff/dci.toml --release` on its build. Run r31 was such a
build of commit 1f04b3b; it reached the ECO route before its build folder was lost with its build
machine (`runs/r31_release_build_new_machine.rst`), and its RTL is older than the bridge hold-off
of commit 1ed138c. The release build therefore starts again from synthesis on the present RTL:
r32 reached global route before its folder was lost the same way, and r33 repeats it through the
detailed route and the ECO sessions. The ECO route, finish, the hand-off views, the own checks,
`signoff run` and the release run have not run on the present RTL, so no layout row of the table
above comes from it.

## Building

The tools the project needs are on the machine's PATH: `signoff` (the sign-off command, version 1.6d),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, with OpenROAD-flow-scripts'
ASAP7 platform under `$FLOW_HOME`. The Murphi models need Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check and the 256x128 check, with the failing case of each own check |
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the 256x128 SRAM view |
| `make synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place` | the flow stages through placement, each saving a database under `build/dci` |
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | clock tree with the hold stages, global route, detailed route (the router's two whole-block passes), repair on extracted parasitics one corner a session (clock slew at TT, setup at SS, hold at FF with SS loaded), each reading its input's extraction from a session that writes no database, with one incremental route at the end (pass 0 only, `ECO_ROUTE_LAST_PASS`), fill with netlist, DEF and SPEF, and the GDS |
| `make route-repair` | a trial outside the flow: repair passes on the routed block around the markers of its report |
| `make grt-layers` | a trial global route on the tree database with the layer adjustments given in `ADJUSTMENTS`: congestion by layer, wire length and setup before repair (outside CI) |
| `make views`, `make handoff` | Liberty at SS and FF, the SDC of each mode, LEF abstract and pin order, and the whole hand-off set (GDS, LEF, pin order, Liberty, netlist, SPEF, SDCs) in `build/dci/handoff` |
| `make own-checks` | the project's checks of the routed block: shift simulation, M7 reservation on the layout and on the abstract, SLVT share and clock tree, four-state simulation, no 256x128 view, each with its failing case |
| `make clock-reports` | clock arrival by part of the tree at SS and FF and clock-pin slew at TT, on the global route's estimates or, with `CLOCK_DB` and `CLOCK_PARASITICS=spef:FILE`, on another database (outside CI) |
| `make cells-by-unit` | the specification's table of cells and flops by unit, from a synthesis that keeps the units |
| `make signoff` | the block from a clean checkout to the hand-off set, the project's own checks of the routed block and the full sign-off run |
| `make model` | the two Murphi models (outside CI) |
| `make scan-sim` | the shift simulation through every scan chain (outside CI, about 10 minutes) |

Each stage depends on the checkout by the checksums of its inputs (a stamp per stage under
`build/dci/stamps`), not by file dates, so a fresh checkout of the same commit resumes a kept build
from the first stage whose inputs have changed. Threads are pinned (`THREADS=8`, `ROUTE_THREADS=12`),
since the placer and the router repeat exactly only at the same count.

The documents are under `doc/`: the specification, the interface, the design review, the models and the
integration notes. `runs/` holds the table of flow runs and a record of each run that decided something.
