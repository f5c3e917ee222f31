r30: the release build through the ECO sessions
===============================================

The release build is ``make`` in a clean clone, resumed by its stage stamps. Through global
route it ran on commit a4cbae4 (global route 3,519 s); the detailed route and the ECO sessions ran on commit eba81d8, whose route inputs are
unchanged.

- Detailed route (``6_2_route``): 14,342 s at 12 threads, two passes, pass 0 50,791 and pass 1
  9,428 violations, peak 47.8 GB with up to 10.6 GB of swap on the machine. Its database is
  byte-identical to r24's ``6_2_route.odb``, so the router repeats exactly at a pinned count.
- Extraction 167 s; clock session 236 s: port registers of ``clk`` 542, worst from the mean at TT
  70.9 ps before and 42.8 ps after ``u_list.next_valid[378]`` left its two skew buffers (estimated);
  the two south-edge port nets split by the median cut (6 of 12 and 8 of 15 sinks); hold at TT
  -24.9 ps (estimated).
- Extraction 237 s; setup session 458 s: 108 pins over the slew limit at SS before, 0 after (14
  nets, 22 buffers, the scan enable's tree among them); setup +0.9 ps (estimated).
- Extraction 157 s; hold session 406 s at FF with SS loaded: hold +5.0 ps at FF, setup -2.4 ps at
  SS in that two-corner session (estimated), no pin over the slew limit after the repair.

Not run: the ECO route, finish, views, own checks, ``signoff run`` and ``signoff run
--release``. The build folder was lost with its build machine before the ECO route, so the release
build started again from synthesis in run r31. These figures are estimates from placement for the
changed nets.
