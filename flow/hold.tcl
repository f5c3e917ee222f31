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

# mission-mode hold at both corners
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast > $reports/hold_before.txt
insert_hold_cells {fast slow} $hold_margin $hold_passes $reports/hold_passes.txt
optimize_mirroring
check_placement -verbose -report_file_name $reports/hold_check.txt
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast > $reports/hold_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes slow > $reports/hold_paths_slow.txt
set file [open $reports/hold_figures.txt w]
puts $file "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $file "hold_cells [llength [get_cells -quiet hold_cell*]]"
close $file
report_design_area

write_db $build/5_2_hold.odb
