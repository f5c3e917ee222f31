r06: SLVT cells in the placement repair
=======================================

Run r05 kept the SLVT cells out of the setup repair at placement, so that the repair after the
clock tree could spend them. That later repair never ran, because it did not finish a pass in 35
minutes (run r04), so the RTL 2b85952 was placed with LVT and RVT cells only and no SLVT at all.

This run repeated the placement stage of r05 from r05's global placement, with the same RTL,
constraints and settings, at 3 threads, and allowed SLVT cells in ``repair_design`` and
``repair_timing``. The SLVT share is held to at most 28% of the cells by ``make check-physical`` on
the final block.

.. list-table::
   :header-rows: 1

   * - figure, SS, functional mode, ideal clocks
     - r05 placement
     - r06 placement
   * - WNS
     - -482 ps
     - -366 ps
   * - TNS
     - -511 ns
     - -308 ns
   * - hold
     - +9.4 ps
     - +9.4 ps
   * - cells
     - 125,428
     - 125,455
   * - LVT, RVT, SLVT share
     - 29.4%, 70.6%, 0%
     - 29.4%, 67.8%, 2.8%

The repair swapped 3,452 cells to SLVT. The worst families are those of r03 and r05, each 100 to
120 ps better::

    u_list.w2_field[0]$_DFF_P_   u_list.w3_next_valid$_DFF_P_    -366.0
    u_list.w2_field[0]$_DFF_P_   u_sched.release_slot[3]$_DFF_P_ -330.5
    u_alloc.free_odd[82]$_SDFF_PP1_ append_slot_b[4]$_DFF_P_      -291.2
    u_walker.retired_address[0]$_DFF_P_ u_sched.landed[78]$_SDFFE_PP0P_ -245.1

The placement stage now allows SLVT cells. This run was not taken further than placement.
