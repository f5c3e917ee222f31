source flow/settings.tcl
source flow/route_passes.tcl
read_libs slow
read_db $::env(INPUT)
kit_layers
set block [ord::get_db_block]

# Repair passes of the detailed route (flow/route_passes.tcl). A second run of the router on a
# routed block on its own reports no violation and changes nothing, since the router finds
# markers only where it routes; the wires of every signal net that the previous route's violation
# report names are therefore taken up first, and rerouted around the wires that stand.
set last_pass 99
if {[info exists ::env(ROUTE_REPAIR_PASSES)] && $::env(ROUTE_REPAIR_PASSES) ne ""} {
    set last_pass [expr {$::env(ROUTE_REPAIR_PASSES) - 1}]
}
# a by-hand trial may end its passes at a wall-clock time (seconds since 1970); its passes file
# gives the number of passes that ran, which ROUTE_REPAIR_PASSES then repeats exactly
set deadline 0
if {[info exists ::env(ROUTE_REPAIR_DEADLINE)] && $::env(ROUTE_REPAIR_DEADLINE) ne ""} {
    set deadline $::env(ROUTE_REPAIR_DEADLINE)
}

set drc_in $::env(ROUTE_DRC)
if {![file readable $drc_in]} { error "route repair: no violation report $drc_in" }
set taken 0
set named [dict create]
set stream [open $drc_in r]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> net_name]} continue
        dict set named $net_name 1
    }
}
close $stream
foreach net_name [dict keys $named] {
    # a flat name may keep the escapes of its bus brackets: looked up with them and without
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $net_name]] }
    if {$net eq "NULL"} { error "route repair: net $net_name of $drc_in is not in the block" }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "route repair: [dict size $named] nets named in $drc_in, wires of $taken signal nets taken up"

if {$taken > 0} {
    route_passes route_repair $last_pass $deadline "$taken signal nets taken up from $drc_in"
} else {
    set file [open $reports/route_repair_passes.txt w]
    puts $file "# no signal net named in $drc_in: no pass run"
    close $file
}
check_antennas -report_file $reports/route_repair_antennas.txt

write_db $::env(OUTPUT)
