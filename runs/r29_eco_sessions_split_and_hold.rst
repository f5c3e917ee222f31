r29: ECO sessions with the median clock split and the hold session at FF and SS
================================================================================

Run r28 left four ECO-stage causes open: the hold session at FF alone took the setup to
-44.9 ps, the clock split put a copy 97 um from ``count_release`` (158.1 ps of clock slew at TT),
16 pins stayed over the slew limit at SS, and one port register of ``clk`` stood 63.2 ps from the
mean at SS. This run repeats the ECO sessions with the flow of commit 1a0e1d4 (the split by a
median cut, commit b13e518; the hold session with SS loaded, commit a2edd9f) on r24's
``6_2_route.odb`` (RTL fc22f87) in ``build/dci``, at 8 threads, and reads the reports for the two
other causes. Its databases were not routed: the router cannot run beside the release build's
route, which had the machine's memory in this run's time.

The sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - time
     - result (estimated for the changed nets from their placement)
   * - clock, at TT
     - 281 s
     - 2 south-edge port clock nets split by the median cut of their sinks' box: 6 of 12 and 8
       of 15 sinks behind the copies; 16 cells, 43 nets
   * - extraction
     - 204 s
     -
   * - setup, at SS
     - 392 s
     - setup -52.7 to +0.9 ps; 20 buffers on 13 slew nets, 26 cells to SLVT, 6 buffers; 152 cells,
       414 nets
   * - extraction
     - 239 s
     -
   * - hold, at FF with SS loaded
     - 554 s
     - hold -54.1 to +5.1 ps at FF (188 endpoints), 107 hold buffers; setup at SS -2.4 ps
       (TNS -7.9 ps) on ``ret_data[67]`` into ``u_retpath.beat_data[67]``, an input with seven
       hold buffers; 245 cells, 523 nets

Timed afterwards at SS alone, with the setup session's extraction and placement estimates for
the nets that the hold session changed (``read_spef`` after ``estimate_parasitics -placement``),
the hold session's database reads +2.5 ps of setup (TNS 0), where r28's hold session at FF alone
read -45.7 ps on the same measure. The loaded SS corner kept the hold buffers off the banks' write
data.

The slew pins
-------------

The setup session's report before its repair lists 108 pins over the 320 ps limit at SS, and the
hold session's, after it, 16: ``fanout22898/A`` (338.4 ps), ``fanout22901/A``, ``fanout22900/A``,
``fanout22883/A``, ``fanout22899/A`` and eleven ``SE`` pins of the walker's registers, the same
16 pins that r28's sign-off read. All are on the scan enable's buffer tree. The func SDC holds
``scan_en`` and ``scan_mode`` at 0, and ``repair_design`` leaves nets under case analysis alone,
so the setup session never took these nets up; placement frees the two ports for its own repair
for this reason. Commit 4854b67 frees them for the setup session's ``repair_design`` too, and each
session now also writes its electrical report after the repair.

The port register
-----------------

r28's port-skew item counts 542 port registers of ``clk``; the flow's own report at the tree
stage (``report_port_skew`` over ``tag_*``, ``ret_*``, ``fetch_*``, ``desc_*`` and ``occ_*``)
counts 513. The 29 others are the heads and tails of the 15 scan chains on ``clk``, whose ports
have a budget against ``clk`` in the SDC. ``u_list.next_valid[378]``, the one register over the
bar (600.9 ps against the mean 537.7 ps at SS), is chain 6's head: ``scan_in[6]`` reaches its
``SI`` through the input buffer and four hold buffers. The tree stage's useful-skew pass skips
port registers by the same list of ports without the chains, and put this register behind two
skew buffers (``skew_buffer23427`` and ``skew_buffer23497``; the pass counts 23 ps for each).

Commit 4044109 gives the ECO clock session a step before the split that finds the port registers
of ``clk`` with the scan ports included, and puts any that sits behind skew buffers back on the
first net that no skew buffer drives. On the database after the tree and its hold stages (``5_3_shift.odb``, timed at SS from
placement) it finds 542
registers, as sign-off does, and moves one: ``u_list.next_valid[378]`` to
``clknet_leaf_7_clk_regs``. The tree stage's own list still leaves the chains out; changing it
would rebuild every stage from the tree.

Neither fix has been run on the routed block in this run; the release build's ECO sessions are
the first to carry them.
