r28: ECO stage with its own extraction, ECO route and sign-off run
==================================================================

Run r27 showed that a database written after ``extract_parasitics`` is not fit to route. This
run repeats its ECO stage with the flow of commit c564570, where ``flow/extract.tcl`` extracts in
a session that writes only the SPEF and each ECO session reads that file, and goes on through
the ECO route, finish, the hand-off views, the project's own checks and ``signoff run`` on the
result. It starts from r24's ``6_2_route.odb`` (RTL fc22f87, two detailed-route passes, 9,428
router violations) in ``build/dci``, at 8 threads and 12 for the router.

The databases
-------------

``drt::check_drc`` on the window (120, 85)-(135, 100) um of the clock session's database finds
the same 5 markers as on r24's route (9,386 in r27). The ECO sessions gave the figures of r27,
since their inputs and parasitics are the same:

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result (estimated for the changed nets from their placement)
   * - extraction of r24's route
     - 156 s
     -
   * - clock, at TT
     - 222 s
     - 2 south-edge port clock nets split; 16 cells, 46 nets
   * - extraction
     - 152 s
     -
   * - setup, at SS
     - 350 s
     - setup -52.7 to +0.9 ps; 20 buffers on 13 slew nets, 26 cells to SLVT, 6 buffers; 152 cells,
       414 nets
   * - extraction
     - 149 s
     -
   * - hold, at FF
     - 256 s
     - hold -52.5 to +5.1 ps at FF, 84 endpoints, 111 hold buffers; 218 cells, 354 nets

The ECO route
-------------

``flow/eco_route.tcl`` routed the 803 nets left without wires in 6,427 s: pin access on the
routed block 12 min, pass 0 (ripup mode 3, the router's own pass-0 costs) 1 h 33 min of its
1 h 47 min stage. The router peaked at 47.5 GB, with up to 14.4 GB of swap on the machine.
Pass 0 ends with 20,249 violations, against the 9,428 that r24's second pass left:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    268      0    114      0     23      0      2
   EOL                  0   1018      0    136      0    129      0     13      0      6      0
   Metal Spacing     4570   4986      0    782      0    150      0     34      0      5      0
   Recheck              0     78      0     77      0     47      0     14      0      3      0
   Short                0    874     24    516      4    349      5     55      1     48      0
   eolKeepOut           0   4734      0    570      0    551      0     45      0     18      0

The M1 spacing markers are new: r24's report names no clock net among its M1 markers, and of
the 4,317 M1 spacing markers in this route's report, 4,069 name a clock net, in pairs at one
place (the net alone, and the net with ``VDD`` or ``VSS``), about 2,000 places on clock nets that
the ECO sessions did not touch, such as ``clk`` and the list's row clocks. The clock nets carry
the tree's non-default rule, so the router, which reads their wires back from the database, most
likely judges those wires' M1 shapes by the rule's wider spacing to the rails. That is read from
the report, not tested; the deck found nothing on M1 in the windows it checked (below). The
repair passes (ripup mode 0) were not run, since each takes over an hour on this block
(``ECO_ROUTE_LAST_PASS`` is 0).

Finish, views and own checks
----------------------------

Finish took 193 s, the Liberty views 196 s (SS) and 183 s (FF), the mode SDCs 149 s and 136 s,
the abstract 127 s and the GDS 37 s. The final database has 149,588 cells, 350 of them SLVT
(0.2%), and 21,852.7 um2 of cell area. ``make own-checks`` passed, each check with its failing
case: shift through the 16 chains, the M7 reservation on the layout and on the abstract, SLVT
share and clock tree, four-state simulation and no 256x128 view.

Sign-off
--------

``signoff run signoff/dci.toml`` ran in three parts, each with its own ``--out``: the timing
classes (``slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions``), the layout
classes (``drc,lvs,antenna,placement,macros,grid,power,ir,frozen,size,structure``) and
``routing``.

.. list-table::
   :header-rows: 1

   * - class
     - r28
     - r24 (timing) and r15 (layout)
   * - slack
     - setup -44.9 ps at SS in the func mode, 39 endpoints, TNS -0.42 ns, from
       ``u_retpath.picked[33]`` into the write data of ``banks[1].u_bank.u_low``; every other
       item passes, hold at SS, TT and FF in both modes among them
     - setup -52.7 ps, 95 endpoints, TNS -1.78 ns; hold -15.8 ps at FF
   * - electrical
     - 16 pins over the 320 ps slew limit at SS in each mode, the worst 340.2 ps at
       ``fanout22898/A``
     - 108 pins, the worst 367.3 ps
   * - corners, parasitics
     - pass
     - pass
   * - lvs
     - 582 shorts, one of them joining ``VDD`` and ``VSS`` with two signal nets
     - 3,727 shorts
   * - drc
     - 9 judged rules fail with 185 markers on 108 of the 540 windows: M4.S.2 92, M4.AUX.3 32,
       V4.S 20, M4.S.1 18, M5.S.2 8, V5.S 7, M6.S.2 6, V3.W.1 1, V6.S 1; 33,655 markers in 16
       rules that stock blocks break too are not judged
     - 18 of 21 judged rules fail (M4.AUX.3 681, M4.S.1 482, M4.S.2 398)
   * - ir
     - pass: 2.55% on ``VDD`` and 2.56% on ``VSS`` (17.9 mV), worst at ``u_list.u_link0``,
       98.7 mW (estimate: the macros have no power model)
     - 1.05% and 1.04% on r15's grid of 2.7 um M5 pitch
   * - placement, macros, grid, power, size, structure
     - pass
     - pass
   * - antenna, frozen
     - not applicable (the kit has no antenna rules; nothing is frozen)
     -

The setup miss comes from the hold session. Timed at SS with the setup session's extraction
and placement estimates for the changed nets, the hold session's database reads -45.7 ps
(TNS -65.4 ps), where the setup session had left +0.9 ps: at FF alone the hold repair put its
buffers on the banks' write data, whose paths are also the slowest at SS. The worst path now
carries three of them. Commit a2edd9f loads SS beside FF in the hold session, so that the
resizer keeps the setup at SS while it repairs hold; on the same input that session reads
-2.4 ps of setup (TNS -7.9 ps) with hold at +5.1 ps, 107 hold buffers and 245 cells changed
(estimated, not routed).

The ``clocks`` class took 3,888 s, the ``routing`` check 3,766 s:

.. list-table::
   :header-rows: 1

   * - class
     - r28
     - r24 (clocks) and r15 (routing)
   * - clocks
     - port skew of ``clk`` 63.2 ps at SS against 62.5 ps (1 of 542 port registers,
       ``u_list.next_valid[378]``, as in r24); clock slew 158.1 ps at TT on 6 of 22,570 clock
       pins, the worst at ``count_release``, in both modes
     - 63.2 ps; 79.7 ps on 25 pins
   * - routing
     - 29 of 33 items fail with 10,807 markers (M2 end-of-line keep-out 4,722, M2 end-of-line
       spacing 1,017, M2 shorts 874, M3 spacing 728) and 1,653 shorts; no net is open, none above
       M7; nets with a non-default rule are held to the LEF's spacing
     - 59,055 markers and 7,709 shorts after one pass

The routing check holds the clock nets to the LEF's spacing and finds 256 M1 spacing markers,
where the router's report had 4,317, which supports the reading above that the router's M1
markers come from the clock nets' non-default rule.

The clock split of the clock session moves the half of a net's sinks farthest from the driver
behind a copy of the driver placed at that half's centre. On ``clknet_1_0_0_clknet_ports_south_regs``
(driver near (153, 76) um) that half was ``count_release`` at (229, 69) um together with five
``u_walker.skid_read`` and ``skid_write`` registers near (100 to 115, 112 to 116) um, on the other
side of the driver, so the copy stands at (132, 107) um and its net runs 97 um to
``count_release``: 30.1 fF of wire, 158.1 ps of slew at TT at that pin (a timing session at TT on
the final database and its SPEF). Sinks ranked by their distance from the driver are no
geometric half. The clock session did not time the split nets again; timed afterwards at TT
from their placement, the copy's net already read 126.1 ps at ``count_release``.
``flow/clock_split.tcl`` now cuts the sinks' box at the median along its longer side and moves the half whose centre
lies farther from the driver. Its clock session on r24's route moves 6 and 8 sinks behind the
copies, as before but chosen by the cut, and the copies' nets read 9.5 ps at most at TT from
placement, with
hold at TT at -17.2 ps as before (estimated; the halves that stay behind the drivers are judged
only after their route, since their stored parasitics still hold all sinks). That split has not
been routed yet.

Pictures: ``runs/r28_routed.png`` (the final database) and ``runs/r28_violation_map.png``
(density of the ECO route's 19,722 reported markers, ``scripts/drc_map``).
