# Arosa-DCI

Arosa-DCI is the descriptor completion interleaver of a 400 Gb/s SmartNIC. It takes descriptor fetch
requests for 512 host queues, gives every descriptor a slot in a 1,024-slot buffer, issues read tags to
the DMA read engine, puts the descriptors that return out of order back in ring order, and releases them
at a pace set by the consumer's occupancy events. It is one flat hardened block, `dci`, on ASAP7 at
800 MHz, with eight 256x64 SRAM macros and four 128x64 register files. The chip carries four instances.

![routed block, run r34](runs/r34_routed.png)

The block is not signed off. The RTL of commit e2c5088 was frozen with a core of 261.36 x 187.92 um
(die 263.52 x 190.08 um), fixed from its synthesized area at 52% utilization and 1.4:1. Since then
the RTL has changed only for reasons given by run reports, and the outline has stayed fixed. The
last change is the APB bridge's hold-off (commit 1ed138c): it starts no access in the two APB
cycles after its reset, so that an acknowledge of a request that the reset abandoned is never
taken for the next access.

The layout and timing rows of the table below come from run r34 (`runs/r34_clock_split_driver.rst`):
r33's build of the present RTL from synthesis (`runs/r33_bridge_hold_off_rebuild.rst`), with the
ECO stage and everything after it made again on the flow of commit b428749. That is the router's
two whole-block passes, the ECO stage (clock slew at TT, setup at SS, hold at FF with SS loaded,
on the extracted parasitics) and the route of the nets it changed, threshold swaps on the routed
database, finish, the hand-off views, the project's own checks and one `signoff run` with every
class. The run ends SIGNOFF OPEN: setup (+1.7 ps at SS), hold, slew, port skew, clock slew, IR
drop and every function and logic class pass, while routing, DRC and LVS stay open, as listed in
`signoff/pending`. Timing, power and IR drop are estimates, since the
memory macros have typical views only.

Three different attempts at a complete detailed route have missed on the present build machine,
where each pass of the router over the block takes about one to 2.3 hours: r15's single pass, r24's two
passes after the grid, pin and placement changes of r18, and r25's repair passes on r24's route,
with r26's larger layer adjustments giving only 15% fewer markers in the first pass. As the
requirements provide, the routing, DRC and LVS rows therefore stay open with their best figures,
the route stage ends after the router's two whole-block passes, and the ECO stage, the hand-off
views and the release go on from that database.

Run r18 changed the power grid, the pins, the macro floorplan, placement and the tree from the
causes that r15's reports gave, and met setup at global route with 19% less wire
(`runs/r18_grid_pins_placement.rst`). Runs r23 and r24 are clean builds of the RTL of fc22f87
through global route and a two-pass detailed route (`runs/r23_clean_build_to_global_route.rst`,
`runs/r24_two_pass_route.rst`). Run r25 rerouted the nets named by r24's markers, which left more
markers than before (`runs/r25_route_repair.rst`), and r26 judged larger global-route adjustments
(`runs/r26_layer_adjustments.rst`). Runs r27 to r29 built the ECO stage on r24's route
(`runs/r27_eco_on_two_pass_route.rst`, `runs/r28_eco_route_and_signoff.rst`,
`runs/r29_eco_sessions_split_and_hold.rst`), and r30 to r32 are builds whose folders were lost
with their build machines (`runs/r30_release_build_to_eco_sessions.rst`,
`runs/r31_release_build_new_machine.rst`, `runs/r32_bridge_hold_off_build.rst`).

## Targets and results

Every figure below comes from run r34 unless the row names another run: `signoff run
signoff/dci.toml` with every class on its final database, GDS and netlists, or the project's own
checks on the same build. Timing is on the extracted parasitics of the routed block with
propagated clocks. Timing through the SRAM macros rests on their typical-only views with a 10%
derate, and their power is their stated figure, so timing, power and IR drop are estimates.

| target | limit | measured | source |
|---|---|---|---|
| release rate, four or more ready queues | 1000 per mille | 1000 | bench `workload` |
| release rate, exactly four ready queues | 1000 per mille | 1000 with all data landed, 1000 while the queues refill | bench `workload` |
| release latency, return to `desc_valid` | at most 10 cycles | 8 | bench `latency` |
| burst at two descriptors a beat, one bank | 4·WRQ_DEPTH = 8 beats | 9 | bench `burst` |
| bench on both netlists | every run | pass, from three random starts and from all ones | signoff `gatesim` |
| mutants caught | 85% of all, 70% of control | 27 of 30, 19 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 100% lines (854 of 854), 99.67% branches (301 of 302) | signoff `coverage` |
| standard cells at synthesis | first estimate about 49,000; corrected plan 130,000 | 128,352, 22,572 flops | r33 synthesis (r34 is built on it); r19 on the RTL of fc22f87: 128,564 |
| setup at SS, functional mode | WNS 0 | +1.7 ps, from `ret_data[235]` into `u_retpath.beat_data[235]`; shift mode +530.8 ps; r33: +4.4 ps | signoff `slack` |
| hold at SS, TT and FF | 0 | +5.2 ps at FF, +13.7 ps at TT, +18.5 ps at SS, in both modes; r33: +1.2 ps at FF | signoff `slack` |
| utilization | 52% at the floorplan | 50.9% from the synthesized area (r10), 58.6% after routing | signoff `placement`, `make check-physical` |
| SLVT share | at most 28% of cells | 0.72% (1,065 of 148,513 cells) | `make check-physical` |
| slew and capacitance | the cells' Liberty limits | met at SS, TT and FF in both modes, the worst slew 308.8 ps at SS against 320 ps | signoff `electrical` |
| port budgets, drivers, loads, exceptions | the locked limits | pass | signoff `sdc`, `constrained`, `exceptions` |
| floorplan and scan targets | pins by edge, mirrored bank pairs, keep-outs, 16 chains, M7 reservation blockages, frozen outline | pass | `make check-floorplan` on the CI's global placement |
| no 256x128 view | none in netlists, databases or settings | pass | `make check-no-256x128` |
| scan shift through every chain | 16 chains | pass on the final netlist, 22,572 flops in 1,562 cycles, in the order re-made after the tree | `make scan-sim-final` |
| static IR drop | at most 3% per rail | 2.55% on VDD and on VSS (17.8 and 17.9 mV at `u_list.u_link0`, 99.1 mW) | signoff `ir` |
| DRC | the kit's deck, no class of error beyond a stock block's | 7 judged rules fail with 127 markers on 108 of 540 windows (M4.S.2 42, M4.S.1 28, M4.AUX.3 24, V4.S 16, M6.S.2 8, V5.S 7, M5.S.2 2); r33: 7 rules, 114 markers | signoff `drc` |
| routing rules | the technology LEF's rules, no open or short | 30 of 34 items fail, 9,180 markers (M2 end-of-line keep-out 4,350) and 1,173 shorts; no net open; r33: 9,146 markers and 1,188 shorts | signoff `routing` |
| LVS | every pin on its net | 587 shorts, one of them between VDD and VSS; r33: 594 | signoff `lvs` |
| routed M7 reservation | no M7 shape on a reserved track | pass, 0 shapes on the 1,373 reserved tracks, on the layout and on the abstract | `make check-m7`, `make check-m7-abstract` |
| four-state simulation | no control output unknown after reset | pass | `make four-state` |
| clock port skew and clock slew | 62.5 ps at port registers, 60 ps slew | port skew of `clk` 56.6 ps at SS (543 port registers), clock slew 47.9 ps at TT (`u_walker.skid[4].value[120]`), both met; r33: 56.6 ps and 61.3 ps on 2 of 22,572 pins | signoff `clocks` |
| clock tree at SS, routed | (reported) | flop insertion delay 532.9 to 735.4 ps; macro clock pins 573.4 to 664.6 ps | `make check-physical` |

The write-queue depth is 2 by default, the smallest accepted, which gives the fewest cells. The
first estimate of about 49,000 cells left out most of the per-slot and per-queue logic and the
allocator's searches, so the plan was corrected to 130,000 cells; the specification's table of
cells and flops by unit gives the figures (`make cells-by-unit`).

## Open items

- Detailed route. No run has ended its detailed route, and three different attempts have missed
  (see the introduction). Each pass over the whole block costs about one to 2.3 hours on the
  present build machine at 12 threads, whatever it routes, and peaks at 46 to 49 GB whatever the
  thread count. In r33 pass 0 took 54 min (50,722 violations) and pass 1 1 h 26 min (8,689, two
  thirds of them on M2 and most in the band between the north pins and the macro row). A second
  router run on a routed block finds markers only where it routes, so on its own it reports a
  clean route and changes nothing; r25 took up the wires of the 4,710 nets named by r24's markers
  and left 35,629 violations after its pass 0 (`runs/r25_route_repair.rst`). Larger global-route
  adjustments on M2 to M4 (r26) gave the first pass 15% fewer markers for 43.4 ps of setup at
  global route, so they are not used (`runs/r26_layer_adjustments.rst`). The ECO route routes
  only the nets that the ECO sessions took up, in one pass 0 (r34: 773 nets, 51 min, 18,965
  violations, most of the 4,682 on M1 being the router's reading of the clock nets' non-default
  rule, which sign-off does not apply).
- Setup, hold and slew margins. The ECO sessions judge the nets that they change from placement,
  and their route comes out slower: in r34 the setup session's +0.1 ps became -23.5 ps at SS on
  the routed wires (the threshold-swap stage's own timing). `flow/eco_vt.tcl` repairs such last
  misses on the routed database by threshold swaps alone, since the kit's L, R and SL cells share
  outline and pins, so no wire changes (r34: 94 cells), after which sign-off meets setup (+1.7 ps
  at SS), hold (+5.2 ps at FF) and slew. The margins are small, and timing through the macros is
  an estimate. Hold in the shift mode is not loaded by that stage and is left to sign-off.
- Clocks. The port flops of each edge have a subtree of their own; in r34 sign-off reads 56.6 ps
  of port skew for `clk` at SS against 62.5 ps, 5.9 ps of margin. The ECO clock session splits
  leaf nets whose clock slew at TT, judged from its stored parasitics, is over 55 ps, moves the
  driver to the centre of the half it keeps, and moves port registers, scan chain heads and tails
  included, off skew buffers. The session still cannot judge a split net before its route, since
  its stored parasitics hold every sink of the net as it was; in r34 the worst clock pin reads
  47.9 ps at TT after the route. Leaf clock nets are routed on the signal layers (the global
  router keeps the clock layers for nets that clock no register), so a long leaf net can still
  land on M2 and M3.
- The walker's pick loop (link register file read, W4 terms, landed lookup and arbiter) and the
  allocator's `free_odd` and `free_even` loop keep their one-cycle paths. They meet at global route
  in r18 and r19 within 2 ps.
- The chip's global router widens the abstract's M7 obstructions by 0.072 um, which closes the
  slots over the reserved tracks, so in a trial top it routed around the block. The integration
  notes ask the chip to lay its buses before global route.
- The block has 128,352 cells at synthesis (r33) against the planned 130,000 and the
  requirements' first estimate of about 49,000. The specification's table of cells and flops by
  unit gives the reason (`make cells-by-unit`).
- Two mutants survive the bench, within its limits. The clock pin of one head-row clock gate inverted
  (`dci_clock_gate.v`) only moves the capture edge of a row whose data is stable then. The load enable
  of `u_list.w2_field` stuck at 1 (`dci_list.v`) changes the register only in cycles without a release
  in W2, when its value reaches no enabled read and no valid W3 register, so no port sees it. One branch
  is not covered (`dci_apb.v`, the access phase ending without `psel` and `penable`), because an APB3
  master holds them until `apb_pready`.
- In r34's sign-off run, as on commit fc22f87, the bench catches 27 of 30 mutants and 19 of 20 in
  control logic. Besides the two above, two survive. Bit 10 of the free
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
commit, followed by `signoff run signoff/dci.toml --release` on its build, under which an open item
fails. Run r33 built the present RTL from an empty build folder, over two sessions on one machine,
each stage made by make from the checkout as its inputs then stood (commits 0effd8b to 68451cd),
and run r34 made its ECO stage and every later stage again on the flow of commit b428749. The
sign-off run of r34 leaves routing, DRC and LVS open, so the release bars cannot be met on it.
`signoff run --release` has not run to its end on either build.

## Building

The tools the project needs are on the machine's PATH: `signoff` (the sign-off command, version 1.6d),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, with OpenROAD-flow-scripts'
ASAP7 platform under `$FLOW_HOME`. The Murphi models need Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check and the 256x128 check, with the failing case of each own check |
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the 256x128 SRAM view |
| `make synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place` | the flow stages through placement, each saving a database under `build/dci` |
| `make cts`, `grt`, `route`, `eco`, `finish`, `gds` | clock tree with the hold stages, global route, detailed route (the router's two whole-block passes), repair on extracted parasitics one corner a session (clock slew at TT, setup at SS, hold at FF with SS loaded), each reading its input's extraction from a session that writes no database, with one incremental route at the end (pass 0 only, `ECO_ROUTE_LAST_PASS`) and threshold swaps on the routed database for the setup and slew left, fill with netlist, DEF and SPEF, and the GDS |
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
