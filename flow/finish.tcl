source flow/settings.tcl
read_libs slow
read_db $::env(INPUT)
kit_layers

# fill
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/finish_check.txt
global_connect
write_db $build/7_final.odb
write_def $build/7_final.def

# netlist without fill and taps
set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $build/7_final.v

# parasitics
# the kit has one set of extraction rules, so the slow and fast files hold the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_final_ss.spef
file copy -force $build/7_final_ss.spef $build/7_final_ff.spef

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set file [open $reports/finish_figures.txt w]
puts $file "cells $cells"
puts $file [format "slvt %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $file [format "cell_area_um2 %.1f" $cell_area]
close $file
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
