source flow/settings.tcl
source flow/hold_cells.tcl
read_libs {slow fast}
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_layers
set_dont_use $dont_use
set_dont_use $slvt_cells

# placement estimate, for the calibration against the global route
estimate_parasitics -placement
set placed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set placed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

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
set file [open $reports/grt_calibration.txt w]
puts $file [format "placement_wns_ps %.1f tns_ps %.1f" $placed_wns $placed_tns]
puts $file [format "global_route_wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
if {[catch {report_wire_length -net * -global_route -summary -file $reports/grt_wire_length.txt} message]} {
    set file [open $reports/grt_calibration.txt a]
    puts $file "wire length not reported: $message"
    close $file
}
if {[catch {save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {{Heat Maps/Routing Congestion} true} $reports/grt_congestion.png} message]} {
    puts "grt: congestion picture not written: $message"
}

# slew, capacitance and setup on the routed estimates, slvt allowed for setup
detailed_placement
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -skip_last_gasp -max_iterations $setup_repair_iterations
set_dont_use $slvt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# hold at both corners on the global routes, inside an incremental route
# Run r19 read -54.8 ps at FF at the banks' write data after global route, against +15 ps at the
# same macros on the hold stage's placement estimate. insert_buffer inside an incremental route
# with no detailed_placement before it stopped OpenROAD in the legalizer (run r05), so the
# legalizer is set up first.
global_route -start_incremental
detailed_placement
insert_hold_cells {fast slow} $hold_margin $grt_hold_passes $reports/grt_hold_passes.txt -global_routing grt_hold
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt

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
