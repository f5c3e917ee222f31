source flow/settings.tcl
source flow/hold_cells.tcl
read_libs {slow fast}
read_db $::env(INPUT)
kit_layers
set_dont_use $dont_use
set_dont_use $slvt_cells

# shift mode from the built tree: scan_en and scan_mode high, both clocks at 10 ns
set ::clock_tree_built 1
read_sdc constraints/dci_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast > $reports/shift_hold_before.txt

# hold on the chains, flop to flop through SI
insert_hold_cells {fast slow} $hold_margin $hold_passes $reports/shift_hold_passes.txt
check_placement -verbose -report_file_name $reports/shift_hold_check.txt
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 -scenes fast > $reports/shift_hold_paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/shift_setup_paths.txt
set file [open $reports/shift_hold_figures.txt w]
puts $file "shift_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "shift_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $file "hold_cells [llength [get_cells -quiet hold_cell*]]"
close $file
report_design_area

write_db $build/5_3_shift.odb
