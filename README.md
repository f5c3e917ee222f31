# Arosa-DCI

Arosa-DCI is the descriptor completion interleaver of a 400 Gb/s SmartNIC. It takes descriptor fetch
requests for 512 host queues, gives every descriptor a slot in a 1,024-slot buffer, issues read tags to
the DMA read engine, puts the descriptors that return out of order back in ring order, and releases them
at a pace set by the consumer's occupancy events. It is one flat hardened block, `dci`, on ASAP7 at
800 MHz, with eight 256x64 SRAM macros and four 128x64 register files. The chip carries four instances.

![placed block, run r03](runs/r03_place.png)

The block is not signed off. It has been taken through placement at 1.25 ns. Clock tree, routing, GDS,
the hand-off views and the full sign-off run have not been done yet, and placed setup timing misses the
period.

## Targets and results

Bench figures come from `signoff run signoff/dci.toml --only bench,mutants,coverage` on commit 2b85952.
The release rates with exactly four ready queues come from `signoff run signoff/dci.toml --only
lock,design,bench` on commit 45d6b32, which adds those windows to the bench and leaves the RTL of 2b85952
unchanged.
The mutant figures come from `signoff run signoff/dci.toml --only design,bench,mutants` on commit e0a4b51,
which is the integration RTL of e2c5088 with the bench's arbiter sweep and one-slot-per-group free patterns.
Coverage was not run again on that commit.
Layout figures come from run r03 (RTL 2b85952, flow efd7253), at the SS corner with placement-estimated
parasitics and ideal clocks. Timing through the SRAM macros rests on their typical-only views with a 10%
derate, so those figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| release rate, four or more ready queues | 1000 per mille | 1000 | bench `workload` |
| release rate, exactly four ready queues | 1000 per mille | 1000 with all data landed, 1000 while the queues refill | bench `workload` |
| release latency, return to `desc_valid` | at most 10 cycles | 8 | bench `latency` |
| burst at two descriptors a beat, one bank | 4·WRQ_DEPTH = 8 beats | 9 | bench `burst` |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff `mutants` |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | signoff `coverage` |
| standard cells at synthesis | about 49,000 | 113,387 (106,505 without buffers and ties) | r03 synthesis |
| setup at SS, functional mode | WNS 0 | -482 ps, TNS -511 ns | r03 placement |
| hold at SS | 0 | +9.4 ps (ideal clocks) | r03 placement |
| utilization | 52% at the floorplan | 54% after placement, core 250.56 x 179.28 um | r03 placement |
| SLVT share | at most 28% of cells | 0% | r03 placement |
| port budgets, drivers, loads, exceptions | the locked limits | pass | `signoff run --early` on r04's global placement |
| floorplan and scan targets | pins by edge, mirrored bank pairs, keep-outs, 16 chains, M7 reservation blockages | pass | `make check-floorplan` on r04's global placement |
| no 256x128 view | none in netlists, databases or settings | pass | `make check-no-256x128` |
| scan shift through every chain | 16 chains | pass, 21,079 flops in 1,463 cycles | `make scan-sim` on r03's global placement |
| hold at FF, static IR drop, DRC, LVS, routed M7 reservation | | not run | |

The write-queue depth is 2 by default, which gives the cell count nearest the planned 49,000. The first
synthesis (first RTL, depth 4) gave 122,222 cells. On one later RTL, a quick synthesis gave 111,797 cells
at depth 4 and 106,485 at depth 2. The per-slot and per-queue state and the head flop array, which the
first estimate left out, make most of the difference (`doc/design_review.rst`, R21).

## Open items

- Placed setup timing misses by 482 ps in run r03. The walker's W2 lookups (has-next and the pacing
  delay) and the free map's find-two are the next RTL changes (`runs/r03_registered_retire.rst`).
- The block has 113,387 cells at synthesis against about 49,000 in the requirements. The locked limits
  plan 98,000 cells, which is not the requirements' figure, so the `size` check allows up to 147,000.
  Both are listed in `signoff/pending`.
- Not done yet: clock tree (with the macro clock pins taken off the tree and hung on the register tree
  after it), hold repair in the `shift` mode, routing, fill, GDS, SPEF, the hand-off views (LEF abstract,
  Liberty at SS and FF, pin order, netlist, SDC), the full sign-off run, static IR drop, DRC, LVS and the
  check of the routed M7 reservation.
- Global placement runs without timing to keep CI short. A timing-driven placement outside CI has not
  been tried on the current netlist.
- Two mutants survive the bench. One inverts the clock pin of one head-row clock gate
  (`dci_clock_gate.v`, `u_list.queue_state[139]`). It only moves the capture edge of a row whose data is
  stable then, so no zero-delay bench sees it. The other loads the head field select `w2_field`
  (`dci_list.v`) in every cycle rather than only with a W1 read. The value differs only in cycles in
  which W2 holds no release, and there it reaches only link reads that are not enabled and W3 registers
  that are used under `w3_valid`, so no output changes. One branch is not covered (`dci_apb.v`, the
  access phase ending without `psel` and `penable`), because an APB3 master holds them until
  `apb_pready`.
- The Murphi pipeline model has not been run again since the awaited bit and the retire result changed
  in the RTL; `doc/models.rst` says why its result still covers them.
- The M6-to-M8 via stacks are placed by the project's own script and have not been through the DRC deck.

## Building

The tools the project needs are on the machine's PATH: `signoff` (the sign-off command, version 1.6d),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, with OpenROAD-flow-scripts'
ASAP7 platform under `$FLOW_HOME`. The Murphi models need Debian's `rumur` package.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement, `signoff run --early` on that database, the floorplan and scan check and the 256x128 check, with the failing case of each own check |
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the 256x128 SRAM view |
| `make synth`, `floorplan`, `scan`, `pdn`, `gpl`, `place` | the flow stages, each saving a database under `build/dci` |
| `make model` | the two Murphi models (outside CI) |
| `make scan-sim` | the shift simulation through every scan chain (outside CI, about 10 minutes) |

The documents are under `doc/`: the specification, the interface, the design review, the models and the
integration notes. `runs/` holds the table of flow runs and a record of each run that decided something.
