# Detailed route of a routed block, driven one pass at a time (sourced by route_repair.tcl and
# eco_route.tcl). The router keeps the wires that the database holds and counts each such net as
# routed; it finds markers only where it routes, so the wires of the nets to repair are taken up
# before these passes. Pass 0 routes only the nets without wires (ripup mode 3) with the router's
# own pass-0 costs and finds their markers; the later passes rip up and reroute only around
# markers (ripup mode 0), with the router's own costs for its passes 3 to 16. Run r27's pass 0
# went past 2.38 million violations at 30% with either set of costs, on databases that the
# extraction had damaged (flow/extract.tcl), so it tells nothing about the costs; r25's pass 0
# with the router's own costs had 11,852 there. Every pass 0 sweeps the whole block (1 h 50 min in r25), whatever it routes; later
# passes skip workers without markers. The router's whole-block rip-up passes (1, 2 and 17) are
# left out: on this block each takes over two hours (run r24's pass 1: 2 h 20 min at 12 threads).
# Each pass: size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay
# ripup_mode follow_guide
set route_shape_cost 8
set route_marker_cost 32
set route_passes [list [list 7 0 3 $route_shape_cost 0 $route_shape_cost 0.95 3 1]]
foreach {offset drc fixed} {0 1 2  -1 1 2  -2 1 2  -3 1 2  -4 1 2  -5 1 2  -6 1 2
                            0 2 3  -1 2 3  -2 2 3  -3 2 3  -4 2 3  -5 2 4  -6 2 4} {
    lappend route_passes [list 7 $offset 8 [expr {$drc * $route_shape_cost}] $route_marker_cost \
        [expr {$fixed * $route_shape_cost}] 0.95 0 0]
}

# Runs passes 0 to last_pass (at most the table's), ending early with no violation left or, when
# deadline is not 0, at the first pass that ends after it (seconds since 1970). Pin access runs
# again on the routed block; a pin left without an access point (DRT-1231) has its net's wires
# taken up and the router starts again, three times at most. The passes, their violations and
# seconds go to $reports/${name}_passes.txt; the router's report to $reports/${name}_drc.rpt.
proc route_passes {name last_pass deadline header} {
    global reports route_passes
    set block [ord::get_db_block]
    set last_pass [expr {min($last_pass, [llength $route_passes] - 1)}]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $reports/${name}_drc.rpt -save_guide_updates \
                -verbose 1 -single_step_dr} message]} break
        if {$attempt >= 3 || ![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin_name]} {
            error "$name: detailed route failed: $message"
        }
        set pin_name [string map {"\\" ""} $pin_name]
        set inst [$block findInst [file dirname $pin_name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$name: no net at $pin_name after DRT-1231: $message"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "$name: DRT-1231 at $pin_name, its net's wires taken up, attempt [expr {$attempt + 1}]"
    }

    set file [open $reports/${name}_passes.txt w]
    puts $file "# $header"
    puts $file "pass size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide violations seconds"
    set ran 0
    for {set pass 0} {$pass <= $last_pass} {incr pass} {
        set start [clock seconds]
        drt::step_dr {*}[lindex $route_passes $pass]
        set violations [drt::detailed_route_num_drvs]
        set seconds [expr {[clock seconds] - $start}]
        incr ran
        puts $file "$pass [lindex $route_passes $pass] $violations $seconds"
        flush $file
        puts "$name: pass $pass left $violations violations in $seconds s"
        if {$violations == 0} break
        if {$deadline > 0 && [clock seconds] >= $deadline} {
            puts $file "# wall-clock end after $ran passes"
            puts "$name: wall-clock end reached after $ran passes (the same $ran passes repeat exactly by their count)"
            break
        }
    }
    close $file
    drt::step_end
    return $violations
}
