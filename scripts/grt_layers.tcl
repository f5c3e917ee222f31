# Trial global route with other layer adjustments, to judge them before a detailed route: the
# router's congestion table (in the log), wire length, and setup at SS on the global routes
# before any repair. ADJUSTMENTS is a list of layer and adjustment pairs; INPUT the tree database.
source flow/settings.tcl
read_libs slow
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
kit_layers

set adjustments $::env(ADJUSTMENTS)
if {[llength $adjustments] == 0 || [llength $adjustments] % 2} {
    error "grt_layers: ADJUSTMENTS must be layer and adjustment pairs: $adjustments"
}
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(OUTPUT).congestion.rpt
estimate_parasitics -global_routing
set file [open $::env(OUTPUT) w]
puts $file "adjustments $adjustments"
puts $file [format "global_route_wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
