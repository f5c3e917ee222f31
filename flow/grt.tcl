source flow/settings.tcl
read_libs {slow fast}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_layers
set_dont_use $dont_use
set_dont_use $slvt_cells

# global route
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/grt_congestion.rpt

# slew and capacitance again on routed estimates
# The placement estimate missed long nets behind small buffers, which showed 2,680 slew misses
# of up to 1 ns after global route (run r05). The cells are legal already, and the
# detailed_placement ahead of the incremental route sets up the legalizer that it calls.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical_before.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/grt_paths_before.txt
detailed_placement
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# Hold is only reported here. insert_buffer inside an incremental route that had no
# detailed_placement before it stopped OpenROAD with a floating-point exception in the legalizer
# (run r05), and the misses left after the placement-based repair are few and small.
check_placement -verbose -report_file_name $reports/grt_check.txt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/grt_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
set file [open $reports/grt_figures.txt w]
puts $file "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file
report_design_area

write_db $build/6_1_grt.odb
