r26: larger global-route adjustments on M2 to M4
=================================================

Run r24's global route left M2 and M3 at 59.8% and 51.9% of their tracks and M5 to M7 at 17.6%,
28.3% and 0.5%, and the router's first pass put 40% of its markers on M2, at the landings of the
M1 pins. This run judges larger adjustments on the lower layers, first by trial global routes on
r24's tree database and then by the global-route stage and the router's first pass, on the same
build machine as r24 and r25.

Trial global routes
-------------------

``scripts/grt_layers.tcl`` (``make grt-layers``) routes r24's ``5_3_shift.odb`` globally with
the given adjustments and times it at SS on the global routes before any repair. The three
trials ran side by side at 4 threads and took 2, 3.5 and 13 minutes. The first repeats r24's
adjustments and gives r24's congestion table to the last figure.

.. list-table::
   :header-rows: 1

   * - adjustments M2, M3, M4 (M5 to M7 at 0.15)
     - 0.40, 0.35, 0.25 (r24)
     - 0.60, 0.50, 0.30
     - 0.70, 0.55, 0.35
   * - M2 demand, share of its tracks
     - 495,551, 59.77%
     - 341,781, 65.92%
     - 261,049, 70.22%
   * - M3
     - 658,313, 51.85%
     - 575,787, 56.90%
     - 536,715, 60.99%
   * - M4
     - 531,149, 45.68%
     - 586,028, 56.51%
     - 597,311, 64.71%
   * - M5
     - 239,925, 17.63%
     - 345,336, 25.37%
     - 465,274, 34.18%
   * - M6
     - 262,336, 28.27%
     - 354,927, 38.24%
     - 415,330, 44.75%
   * - M7
     - 3,860, 0.53%
     - 19,350, 2.66%
     - 45,353, 6.24%
   * - overflow
     - 0
     - 0
     - 0
   * - wire length
     - 1,555,339 um
     - 1,580,455 um (+1.6%)
     - 1,658,218 um (+6.6%)
   * - setup at SS before repair
     - -93.0 ps, TNS -20.7 ns
     - -107.5 ps, TNS -25.5 ns
     - -311.9 ps, TNS -102.8 ns

The middle set takes 31% of the demand off M2 and 13% off M3 for 1.6% more wire and 14.5 ps of
setup, and lifts it to M4 to M7. The largest set detours: 6.6% more wire and over 200 ps more of
setup. The flow takes the middle set (commit 9ba5f12). The demand that stays on M2 is mostly the
landings of the pins, which no adjustment moves.

Global route and first pass
---------------------------

``flow/grt.tcl`` of commit 9ba5f12 then ran on the same tree database at 8 threads (58 min 16
s, r24: 53 min 38 s), with its setup repair and three hold passes.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - r24 (0.40, 0.35, 0.25)
     - r26 (0.60, 0.50, 0.30)
   * - global route before repair
     - -117.8 ps, TNS -27.0 ns
     - -107.5 ps, TNS -32.9 ns
   * - after setup repair and the hold passes
     - -17.2 ps, TNS -0.16 ns
     - -60.6 ps, TNS -0.40 ns, from ``u_retpath.picked[53]`` into the write data of
       ``banks[0].u_bank.u_low`` (r23's path)
   * - hold, worst of SS and FF
     - +1.6 ps, 1,530 delay cells
     - +7.7 ps, 1,364 delay cells
   * - overflow
     - 0
     - 0

The repair left 43.4 ps more of setup than r24's on the same path, past the 25 ps within which
the detailed route is to start. The route was still run, as a trial of routability only, since
the question here is whether the lower demand on M2 takes markers out of the first pass; its
timing is not judged. ``r26_congestion.png`` is the global route's congestion map.

The router's first pass ran by hand at 12 threads with ``ROUTE_END_ITER=0`` (``flow/route.tcl``
of 9ba5f12), beside nothing else:

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (12 threads)
     - r26 (12 threads)
   * - pin access
     - 7 min 44 s
     - 8 min 13 s
   * - pass 0
     - 1 h 20 min 57 s (15 h 19 min of CPU time), 50,791 violations
     - 1 h 16 min 32 s (14 h 22 min of CPU time), 43,197 violations (-15%)
   * - peak memory
     - 47.3 GB
     - 46.6 GB, no swap
   * - wire after pass 0
     - 1,273,252 um: M2 258,312, M3 401,942, M4 330,529, M5 131,509, M6 148,534, M7 2,423
     - 1,283,023 um: M2 191,751, M3 349,864, M4 341,506, M5 189,691, M6 199,316, M7 10,893
   * - vias after pass 0
     - 1,791,455, of them 1,002,349 from M2 to M3
     - 1,729,424, of them 893,051 from M2 to M3
   * - whole stage
     - (two passes: 13,843 s)
     - 5,226 s

Pass 0 by rule::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    700      0    475      0     96      0      2      0
    EOL                  0      0   2372      0    200      0    240      0     19      0      7      0      1
    Metal Spacing      685      0    983      0   1618      0   1012      0    218      0     35      0      0
    Recheck              7      0   5510      0   3921      0   1581      0    393      0     56      0      3
    Short                0      2   2032     49    443     28    712     45    425     18    220      3      3
    eolKeepOut           0      0  16998      0    794      0   1120      0    144      0     24      0      3

The adjustments took 26% of the wire off M2 and 13% off M3 and gave the first pass 15% fewer
markers: the M2 end-of-line keep-outs fall from 20,088 to 16,998, the M2 shorts from 3,589 to
2,032, the M2 end-of-line markers from 3,533 to 2,372 and the M3 spacing markers from 2,251 to
1,618, while M5 and M6 gain shorts (255 to 425, 132 to 220). The keep-outs at the M1 pin
landings stay the largest class (39% of the total), as the wire that remains on M2 is mostly
those landings. The pass is 4 min 25 s shorter, so the per-worker cost of r25 stays: the
markers go down, the time per pass hardly does.

The route database of this pass (``build/exp/b/6_2_1_route.odb``) was kept for a following session.
Against r24 the change buys 15% of the first pass's markers for 43.4 ps of setup at global route.
Whether it shortens the whole route is decided by the passes after the first, which did not run
this session.
