# Clock arrival of clk at its sinks (apb_clk left out), by the part of the tree that feeds them, one corner loaded.
# A sink belongs to the first of these met on the way up from its clock pin: a clock gate, the
# register tree's root (clkbuf_regs_*), an edge's port buffer (clkbuf_ports_*), a macro's own
# buffer (clkbuf_macro_*); otherwise to the top tree.
#   ROUTED_DB   database to read
#   CORNER      slow or fast (default slow)
#   PARASITICS  global_routing, placement or spef:FILE (default global_routing)
#   OUTPUT      report file
source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "global_routing"}]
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

# group of a clock net, found on the way up through the tree's buffers: a clock gate ends the
# walk; above it, an edge's port buffer or a macro's buffer names the group before the register
# tree's root does, since the tree builder puts a register root under each port buffer too
set net_group [dict create]
proc group_of {net} {
    global net_group
    if {[dict exists $net_group [$net getName]]} { return [dict get $net_group [$net getName]] }
    set start $net
    set group ""
    set regs 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match ICG* $master]} { set group gated; break }
        if {[string match clkbuf_ports_* $name]} { set group "ports [string range $name 13 end]"; break }
        if {[string match clkbuf_macro_* $name]} { set group macros; break }
        if {[string match clkbuf_regs_* $name]} { set regs 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock groups: no input net at $name ($master)" }
        set net [$input getNet]
    }
    if {$group eq ""} { set group [expr {$regs ? "registers" : "top"}] }
    dict set net_group [$start getName] $group
    return $group
}

set arrivals [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[lsearch -exact [get_property [get_property [sta::find_pin [$iterm getName]] clocks] name] clk] < 0} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} { error "clock groups: no timing pin [$iterm getName]" }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set kind [expr {[$master isBlock] ? "macro pin" : ([string match ICG* [$master getName]] ? "clock gate" : "register")}]
        dict lappend arrivals "[group_of $net] / $kind" $arrival
        incr count
    }
}
if {!$count} { error "clock groups: no clock sink with an arrival" }

set file [open $::env(OUTPUT) w]
puts $file "clock arrival of clk sinks by tree part, corner $corner, parasitics $parasitics (ps)"
puts $file [format "%-28s %7s %8s %8s %8s %8s" part sinks min mean max spread]
foreach key [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $key]]
    set total 0.0
    foreach v $values { set total [expr {$total + $v}] }
    puts $file [format "%-28s %7d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] [lindex $values 0] \
        [expr {$total / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $file
