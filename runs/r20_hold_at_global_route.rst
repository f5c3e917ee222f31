r20: hold repair on global-route parasitics, and an uncapped detailed route
============================================================================

This run took r19's database after the shift-hold stage (RTL of fc22f87) through global route
with the flow of commit 914b455: the don't-use list set again after each SLVT release, and a hold
pass on the global routes at both corners after the setup repair. Global route ran at 10
threads, the detailed route uncapped (``route_end_iter`` 64) at 10 threads. The figures were read
from the run's logs and reports on the build machine of that session, which has since been
replaced; the logs are not kept.

.. list-table::
   :header-rows: 1

   * - figure (SS unless stated)
     - r19 (flow a118582)
     - r20 (flow 914b455)
   * - global route, after setup repair
     - -102.9 ps (core reset tree)
     - +0.04 ps (the reset tree meets the period)
   * - global route, after the hold pass
     - no hold pass at global route; hold -54.8 ps at FF
     - -85.4 ps, TNS -2.73 ns; hold -15.0 ps at FF, with 891 delay cells (700 and 191 in two passes)
   * - electrical misses at global route
     - 139
     - 62
   * - overflow
     - 0
     - 0
   * - global route stage time
     - 2,575 s (4 threads)
     - 2,400 s (10 threads)

The hold pass put each chain at the failing endpoint. At the banks' write data the endpoint has
no setup room: the worst path after the pass runs from ``u_retpath.picked`` to the write data of
``banks[2].u_bank.u_low`` and misses setup by 85.4 ps. The next flow (r21) puts the chains at the
pin of each failing path nearest its end that has the setup room.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - uncapped route, 10 threads
     - r20
   * - pin access
     - 11 min 33 s
   * - track assignment
     - 1 min 15 s
   * - iteration 0
     - 2 h 20 min, 50,375 violations (r18's first pass: 49,311)
   * - iteration 0 by rule, M2
     - end-of-line keep-out 19,986, recheck 5,775, short 3,759, end of line 3,439, spacing 1,368
   * - iteration 0 by rule, M3 and V3
     - M3 recheck 3,801, spacing 2,283, end-of-line keep-out 1,459; V3 cut spacing 604
   * - wire and vias after iteration 0
     - 1,272,724 um, 1,788,531 vias
   * - memory
     - 43.4 GB at the end of iteration 0, 44.8 GB in iteration 1
   * - iteration 1
     - 20% after 35 min, stopped there

Iteration 1 ran at about 2 h 55 min for the whole block, slower than iteration 0, with 4 GB of
swap taken while the hold run r22 ran beside it. At that rate the route could not end inside a
session, so it was stopped. Not run: the rest of the route, the ECO stage, any sign-off check.
