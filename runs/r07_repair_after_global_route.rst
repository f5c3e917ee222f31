r07: electrical repair after global route
=========================================

After global route, run r05 showed 2,680 pins over the 320 ps slew limit of the cells' Liberty, up
to 1,001 ps, and a worst setup slack of -837 ps against -529 ps on placement estimates after the
hold stage. The worst path ran through long nets behind small buffers, which the placement
estimate had judged short::

    10   68.1  323.0  124.6 1429.1 v _175749_/Y (BUFx2_ASAP7_75t_L)
     1    0.7   39.1  465.6 1894.7 v _176719_/Y (AO32x1_ASAP7_75t_R)

The flow had no electrical repair after global route. An attempt in r05 to insert hold cells
inside an incremental global route stopped OpenROAD with a floating-point exception in
``dpl::Opendp::pointOffMacro``, called from ``insert_buffer``.

This run took r05's database after the shift-hold stage through the global route stage with
``repair_design`` on global-route parasitics inside an incremental route, after one
``detailed_placement`` in the session, at 2 threads. It ran through.

.. list-table::
   :header-rows: 1

   * - figure, SS, functional mode, global-route parasitics
     - r05 global route
     - r07 global route with repair
   * - pins over the slew limit
     - 2,680
     - 243
   * - WNS
     - -837 ps
     - -748 ps
   * - TNS
     - -1,710 ns
     - -1,156 ns
   * - hold at FF
     - -4.6 ps
     - -3.4 ps
   * - cell area change
     -
     - +0.7%, 1,085 buffers, 50 cells resized

The global route stage now runs this repair. The run was not taken to detailed route, and the 243
slew misses left were not examined.
