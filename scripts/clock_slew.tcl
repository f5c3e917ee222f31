# Slew at the clock pins of clk and apb_clk at one corner (default typical, where sign-off judges
# the clock slew limit), with the nets whose pins are over the limit, worst first.
#   ROUTED_DB   database to read
#   CORNER      typical, slow or fast (default typical)
#   PARASITICS  global_routing, placement or spef:FILE (default global_routing)
#   LIMIT_PS    slew limit (default 60)
#   OUTPUT      report file
source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typical"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
set limit [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60}]
read_libs $corner
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[string match spef:* $parasitics]} {
    read_spef [string range $parasitics 5 end]
} else {
    estimate_parasitics -$parasitics
}
set block [ord::get_db_block]

set pins 0
set over {}
set worst 0.0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "clock slew: no timing pin [$iterm getName]" }
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} { error "clock slew: no slew at [$iterm getName]" }
        incr pins
        if {$slew > $worst} { set worst $slew }
        if {$slew > $limit} { lappend over [list [$iterm getName] [$net getName] $slew [[$inst getMaster] getName]] }
    }
}
if {!$pins} { error "clock slew: no clock pin found" }

set by_net [dict create]
foreach entry $over {
    lassign $entry name net slew master
    dict lappend by_net $net $slew
}
set file [open $::env(OUTPUT) w]
puts $file [format "clock pins %d, corner %s, parasitics %s, worst slew %.1f ps, over %s ps: %d pins on %d nets" \
    $pins $corner $parasitics $worst $limit [llength $over] [dict size $by_net]]
set rows {}
dict for {net slews} $by_net {
    set net_obj [$block findNet $net]
    set driver [$net_obj getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    lappend rows [list $net [llength $slews] [tcl::mathfunc::max {*}$slews] [llength [$net_obj getITerms]] $driver_name]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row net count worst_slew sinks driver_name
    puts $file [format "%7.1f ps  %4d of %4d pins over  %s driven by %s" $worst_slew $count [expr {$sinks - 1}] $net $driver_name]
}
close $file
