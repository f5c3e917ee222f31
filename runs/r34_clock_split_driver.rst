r34: the clock split moves its driver, and the ECO sessions read the parasitics first
=====================================================================================

Run r34 makes the ECO stage and every stage after it again on r33's build of the present RTL
(``runs/r33_bridge_hold_off_rebuild.rst``). The build folder of r33 survived into this session, so
``make build/dci/7_final.odb THREADS=8 ROUTE_THREADS=12`` in the checkout of commit b428749 began
at the ECO clock session, every earlier stamp being unchanged. Synthesis, placement, the tree, global
route and the two-pass detailed route are r33's. The machine is of the same kind (15 cores,
47 GB, a 24 GB swap file).

Timing through the SRAM macros rests on their typical-only views with a 10% derate, so every
timing figure below is an estimate.

Cause
-----

r33's sign-off read 61.3 ps of clock slew at TT against 60 ps on 2 pins, ``u_walker.skid_read[2]``
the worst. The pins hang on ``clknet_1_0__leaf_clknet_ports_south_regs``, a south-edge port net
that the ECO clock session had split. Read on r33's final database with sign-off's TT parasitics:

- The driver, ``clkbuf_1_0__f_clknet_ports_south_regs`` (``BUFx16f``), gives 11.2 ps at its output.
  The sinks of its half read up to 61.3 ps. The slew therefore comes from the wire, and a faster
  driver would not mend it.
- The split had left the driver where it stood, at (164.7, 73.2) um, one corner of the sinks' box.
  Four of the six sinks it kept lie near (130, 112) um, about 75 um away.
- The ECO route put the net on M2 (32.2 um) and M3 (46.2 um), with 6.7 um on M4. The other
  south-edge half is on M4 and M5, and reads 47 ps.
- The global router keeps the clock layers (M4 to M7) for clock nets that clock no register. A leaf
  net like this one takes the signal layers, so its guides were on M1 to M4 already after the
  clock session. In r33's main global route (``6_1_grt``), the 3,742 upper clock nets have as
  much guide length on M2 (5,774 um) as on M1, that is pin access only. The 4,512 leaf clock nets
  have 41,135 um on M2 and 28,813 um on M3, against 15,514 um on M1.

Changes (commit b428749)
------------------------

- ``flow/clock_split.tcl``: after a split, the driver moves to the centre of the half it keeps.
  The copy still stands at the centre of the half that moves.
- ``flow/eco.tcl``: the sessions hold only cells that keep both their master and their place, so the
  legalizer places a moved driver. The wires of the driver's nets are taken up, as for any moved
  cell.
- ``flow/eco.tcl``: each session reads its parasitics (placement estimates for the nets without
  wires, then the SPEF) before the constraints, as ``flow/eco_vt.tcl`` does. The port budgets are
  therefore referred to the register that the routed parasitics give. The nets without wires are
  now estimated before any clock is known, as signal wires.

A first check ran before the build, outside the flow. The clock session ran on r33's two-pass
route, then both clock-session databases were timed at TT with every net estimated from
placement as a signal wire:

.. list-table::
   :header-rows: 1

   * - net (its half of the split)
     - r33's split
     - this split
   * - ``clknet_1_0__leaf_clknet_ports_south_regs``
     - 58.0 ps
     - 39.5 ps
   * - ``clknet_1_1__leaf_clknet_ports_south_regs``
     - 53.7 ps
     - 15.9 ps
   * - ``clknet_4_14__leaf_u_walker.skid[4].entry_clk``
     - 50.1 ps
     - 10.6 ps
   * - the three copies' nets
     - 10.4 to 14.5 ps
     - 11.1 to 15.0 ps

On the same estimates, the port registers' worst distance from the mean at SS moved from 67.0 to
67.7 ps. That figure is not sign-off's: sign-off reads the routed wires.

The build
---------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures
   * - clock session, at TT
     - 128
     - the same three nets split as in r33 (6 of 12, 8 of 15 and 4 of 8 sinks moved), with the
       drivers sent 53.6, 65.7 and 71.8 um (Manhattan) towards the centres of the halves they keep, before legalization; ``u_list.head_new[4286]`` off its skew buffer;
       25 cells changed, 67 nets taken up
   * - setup session, at SS
     - 203
     - setup -43.5 ps before and +0.1 ps after; slew pins over 320 ps at SS from 45 to 0; 99 cells
       changed, 222 nets taken up; hold +18.5 ps
   * - hold session, at FF with SS loaded
     - 223
     - hold -46.2 ps before (into the write data of ``banks[2].u_bank.u_low``) and +5.0 ps after;
       setup +0.4 ps; 218 cells changed, 489 nets taken up
   * - ECO route
     - 3,417
     - 773 nets: pin access 4 min 7 s, track assignment 30 s, pass 0 51 min 27 s. It ends with 18,965
       violations (r33: 18,961) and 1,266,083 um of wire, with no antenna violation. Peak 47.8 GB,
       with up to 7.2 GB of swap on the machine.
   * - threshold swaps
     - 233
     - setup -23.5 ps at SS before (``u_sched.forward_member_below[6]`` into ``pick_group[5]``) and
       +4.4 ps after, hold +5.2 ps at the worst of SS, TT and FF; 1 pin over the slew limit before
       (``place18125/A``, 321.9 ps) and none after; 92 cells swapped for setup and 2 drivers for slew
   * - finish, views, abstract, GDS
     - 92; 99, 91, 81, 76; 60; 21
     -

The extractions took 68, 68 and 74 s. Before sign-off, ``scripts/clock_slew.tcl`` on the final
database with the finish stage's SPEF read 47.9 ps at most over 24,149 clock pins at TT, none over
60 ps.

Sign-off
--------

``signoff run signoff/dci.toml -j 12 --out build/signoff/dci --record`` was run on this build, with
the clocks row taken out of ``signoff/pending``. It ran every class in about 3,580 s. The routing
check took 3,543 s, the longest. It ended::

    SIGNOFF OPEN dci (not signed off): 25 passed; open: routing, drc, lvs;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - r34
     - r33
   * - slack
     - pass. Setup: +1.7 ps at SS in the func mode (``ret_data[235]`` into
       ``u_retpath.beat_data[235]``), +203.8 ps at TT, +309.3 ps at FF, and +530.8 ps in the shift
       mode at SS. Hold: +5.2 ps at FF (``u_retpath.entry_value[776]`` into the write data of
       ``banks[0].u_bank.u_low``), +13.7 ps at TT and +18.5 ps at SS, in both modes.
     - setup +4.4 ps, hold +1.2 ps at FF
   * - electrical
     - pass at SS, TT and FF in both modes; the worst slew is 308.8 ps at SS
     - pass
   * - clocks
     - pass. Port skew of ``clk``: 56.6 ps at SS, 43.0 ps at TT and 35.6 ps at FF (543 port
       registers, the earliest ``desc_data[72]``). Clock slew: 47.9 ps at TT, none of 22,572 pins
       over 60 ps.
     - port skew 56.6 ps; clock slew 61.3 ps on 2 pins
   * - drc
     - 7 judged rules fail with 127 markers on 108 of the 540 windows (M4.S.2 42, M4.S.1 28,
       M4.AUX.3 24, V4.S 16, M6.S.2 8, V5.S 7, M5.S.2 2)
     - 7 rules, 114 markers
   * - lvs
     - 587 shorts, one of them joining ``VDD`` and ``VSS`` with two signal nets; no open
     - 594 shorts
   * - routing
     - 30 of 34 items fail. There are 9,180 markers (M2 end-of-line keep-out 4,350, M2
       end-of-line spacing 886, M3 spacing 724, M2 shorts 665) and 1,173 shorts, and no net is open.
     - 31 of 35 items, 9,146 markers, 1,188 shorts
   * - ir, power
     - pass: 2.55% on ``VDD`` and ``VSS``, 99.1 mW (estimates)
     - the same
   * - every other class
     - pass, or not applicable with the reason given
     - the same

Bench (16 of 16), gate simulation (24 of 24), equivalence, mutants (27 of 30, 19 of 20 in control)
and coverage (854 of 854 lines, 301 of 302 branches) give r33's results. The RTL, bench and
synthesis did not change.

The setup margin at SS fell from +4.4 to +1.7 ps. The worst path is now an input from
``ret_data``, whose budget is referred to the register nearest the mean clock arrival. The
threshold-swap stage read +4.4 ps on the ECO route database with the project's own extraction of
it, before fill, while sign-off reads the final database with its own extraction. The 2.7 ps between
the two figures are not traced yet. The DRC markers, the routing markers and the shorts
moved by 13, 34 and -15 against r33, because the ECO route routed other nets (773 against 759).
The routing, DRC and LVS rows stay open with r34's figures.

``make own-checks`` ran beside the sign-off run on the same database. Every check passed, each
with its failing case:

- shift through the 16 chains: 22,572 flops in 1,562 cycles;
- the M7 reservation on the layout and on the abstract: 1,373 tracks clear;
- the SLVT share: 1,065 of 148,513 cells, 0.72%, with the clock tree figures: flop insertion
  532.9 to 735.4 ps at SS, macro clock pins 573.4 to 664.6 ps;
- four-state simulation;
- no 256x128 view.

``runs/signoff.csv`` holds this run's figures, and ``runs/r34_routed.png`` is the final database.

Not run in this record: ``signoff run --release``, and a detailed route that ends without
violations.
