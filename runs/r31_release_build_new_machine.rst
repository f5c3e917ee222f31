r31: the release build from synthesis on a new build machine
============================================================

The build machine of r30 was replaced with its build folder, so the release build started again
with ``make signoff`` in a clean clone of commit 1f04b3b, at 8 threads and the route at 12. The new
machine is of the same kind (15 cores, 47 GB, a 24 GB swap file made by hand).

Through global route every figure equals r23's and r24's, so the flow repeats exactly at its
pinned thread counts on a third machine:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - figures
   * - synthesis
     - 219
     -
   * - floorplan, scan, grid
     - 12, 3, 134
     -
   * - global placement
     - 1,451
     -
   * - placement
     - 337
     - setup -0.9 ps at SS, hold +9.3 ps; 140,721 cells, 28 SLVT
   * - tree
     - 401
     - setup +0.1 ps
   * - hold
     - 529
     - setup -48.0 ps, hold +0.6 ps, 5,421 delay cells
   * - shift hold
     - 260
     - shift setup +442.3 ps, shift hold +10.1 ps, 6,054 delay cells in all
   * - global route
     - 2,187
     - setup -17.2 ps (TNS -0.16 ns), hold +1.6 ps, no overflow
   * - detailed route
     - 9,844
     - pin access 5 min 48 s, track assignment 40 s; pass 0 1 h 0 min 16 s (50,791 violations),
       pass 1 1 h 36 min 23 s (9,428 violations); peak 47.8 GB, with up to 6.4 GB of swap on the
       machine

The route's two passes leave the same violation counts as r24's and r30's. Its time is 69% of
r30's 14,342 s, on a machine whose placement, tree and global-route stages ran 1.5 to 2.1 times faster than
r24's.

The ECO sessions
----------------

Each session reads the extraction of its input from a session of its own (88, 85 and 85 s), and
every figure equals r30's (estimates from placement for the changed nets):

.. list-table::
   :header-rows: 1

   * - session
     - seconds
     - figures
   * - clock, at TT
     - 138
     - port registers of ``clk`` 542, worst from the mean 70.9 ps before and 42.8 ps after
       ``u_list.next_valid[378]`` left its two skew buffers; the two south-edge port nets split
       at the median (6 of 12 and 8 of 15 sinks); 17 cells changed, 49 nets taken up; hold at TT
       -24.9 ps
   * - setup, at SS
     - 221
     - pins over the 320 ps slew limit at SS from 108 (worst 367.3 ps at ``hold_cell29154/A``)
       to 0; setup +0.9 ps; 171 cells changed, 458 nets taken up
   * - hold, at FF with SS loaded
     - 277
     - hold +5.0 ps at FF; setup -2.4 ps (TNS -7.9 ps) in this two-corner session; 246 cells
       changed, 528 nets taken up

The ECO route (``flow/eco_route.tcl``, pass 0 only) took 4,655 s, its pass 0 4,185 s, and left
20,391 violations (r28's, with other ECO sessions: 20,249), peaking at 47.8 GB.

Not run in this record: finish (started when the ECO route ended and stopped with the session),
the hand-off views, the own checks, ``signoff run`` and ``signoff run --release``. The build
machine was then replaced again, and the build folder went with it, so this build ends at the ECO
route. The RTL of commit 1ed138c changes the APB bridge, and r32 is the build from synthesis that
follows it.
