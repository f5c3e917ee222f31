r33: the bridge hold-off, built again from synthesis
=====================================================

The build machine of r32 was replaced with its build folder during r32's detailed route, so r33
starts the same build again from an empty build folder: ``make eco THREADS=8 ROUTE_THREADS=12``
in the checkout of commit 0effd8b (RTL of 1ed138c, flow as r31 and r32), on a machine of the same
kind (15 cores, 47 GB, a 24 GB swap file made by hand). Nothing else runs beside it.

Timing through the SRAM macros rests on their typical-only views with a 10% derate, so every
timing figure below is an estimate.

The stages are entered below as they end.
