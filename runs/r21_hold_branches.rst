r21: hold delay cells on the branch with setup room
====================================================

Same start as r20 (r19's database after the shift-hold stage, RTL of fc22f87), global route with
the flow of commit c35d128 at 4 threads: the hold pass at global route puts each chain at the pin
of the failing path nearest its end whose setup slack, less a guard of 20 ps, carries the chain.
Two passes, one path for each failing endpoint in a pass. Figures read from the run's reports on
the build machine of that session, which has since been replaced.

.. list-table::
   :header-rows: 1

   * - figure at global route (SS unless stated)
     - r20 (chains at the endpoint)
     - r21 (chains on the branch)
   * - setup after the hold pass
     - -85.4 ps, TNS -2.73 ns
     - 0.0 ps, TNS 0
   * - hold at FF
     - -15.0 ps
     - -44.7 ps
   * - delay cells, branches
     - 891 at endpoints
     - 1,029, on 314 branches
   * - slew misses
     - 62 electrical lines
     - about 58, worst 489.7 ps at ``place17328/A``
   * - overflow, M2 and M3 usage, wire
     - 0
     - 0, 60.0% and 51.9%, 1,555,324 um
   * - stage time
     - 2,400 s (10 threads)
     - 3,300 s (4 threads)

Setup now holds, but hold at FF is worse: the worst path runs from a pool entry
(``u_retpath.entry_value``) to the write data of ``banks[2].u_bank.u_low``. Each write-data bit
selects among many pool entries, and a pass mended one failing path per endpoint, so the other
paths into the same bit were left short. The next flow mends up to 16 failing paths into one
endpoint in each pass, and runs three passes.
