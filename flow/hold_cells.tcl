# Hold is mended by chains of delay cells in front of each failing pin, sized from its slack.
# repair_timing -hold updates the required times of the whole design after every endpoint,
# which took over 20 minutes without finishing the first of 13,626 endpoints (run r04), so the
# cells go in by the thousand between timing updates.

# worst hold slack of every endpoint under the margin, by scene
proc hold_misses {scenes margin {prefix hold}} {
    set misses [dict create]
    foreach scene $scenes {
        set report_file $::reports/${prefix}_endpoints_$scene.txt
        report_checks -path_delay min -group_path_count 1000000 -format end -scenes $scene > $report_file
        set channel [open $report_file]
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
                continue
            }
            if {$slack >= $margin} continue
            if {![dict exists $misses $pin $scene] || $slack < [dict get $misses $pin $scene]} {
                dict set misses $pin $scene $slack
            }
        }
    }
    return $misses
}

# delay cells for a hold shortfall at the fast corner, longest first
proc hold_chain {need} {
    set chain {}
    while {$need > 0} {
        set picked ""
        foreach {cell delay} $::hold_cell_delays {
            if {$delay >= $need} { set picked $cell; break }
        }
        if {$picked eq ""} {
            set picked [lindex $::hold_cell_delays end-1]
        }
        lappend chain $picked
        set need [expr {$need - [dict get $::hold_cell_delays $picked]}]
    }
    return $chain
}

# delay of a chain of delay cells at SS, as setup sees it
proc hold_chain_cost {chain} {
    set cost 0
    foreach cell $chain { set cost [expr {$cost + [dict get $::hold_cell_setup_delays $cell]}] }
    return $cost
}

# The pin of a failing hold path, from its end back to its launching register, that is nearest the
# end and whose setup slack carries the delay cells. Run r20 put whole chains at the banks' write
# data, where the pool entries' short paths meet the retire pick's long ones, and missed setup by
# 85.4 ps; the entry's own branch into the write-data select had over 700 ps of setup slack.
proc hold_branch_pin {pins cost} {
    foreach path_pin $pins {
        if {[$path_pin is_top_level_port]} { return "" }
        if {[[sta::sta_to_db_pin $path_pin] isClocked]} { return "" }
        if {[get_property $path_pin direction] ne "input"} continue
        if {[get_property $path_pin slack_max] - $::hold_setup_guard >= $cost} { return $path_pin }
    }
    return ""
}

# Each failing path into an endpoint, up to hold_paths_per_endpoint of them, gets its own branch:
# at a bank's write data each bit selects among many pool entries, and run r21, which mended only
# the worst path of each endpoint in a pass, left -44.7 ps after two passes. Returns a dict from
# branch pin name to {pin need}; the name "" holds the largest need that no branch can carry.
proc hold_fixes {pin slacks margin} {
    set fixes [dict create]
    dict for {scene worst} $slacks {
        # the paths are read out before any pin is queried: a slack query frees them (run r22
        # stopped with signal 11 in sta::Path::minMax)
        set found {}
        foreach path_end [find_timing_paths -path_delay min -to $pin -scenes $scene -unique_paths_to_endpoint \
                -group_path_count $::hold_paths_per_endpoint -endpoint_path_count $::hold_paths_per_endpoint \
                -slack_max $margin] {
            lappend found [list [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]]
        }
        foreach entry $found {
            lassign $entry slack pins
            set need [expr {$margin - $slack}]
            if {$scene eq "slow"} { set need [expr {$need * $::hold_slow_ratio}] }
            if {$need <= 0} continue
            set branch [hold_branch_pin $pins [hold_chain_cost [hold_chain $need]]]
            set key [expr {$branch eq "" ? "" : [get_full_name $branch]}]
            if {![dict exists $fixes $key] || [lindex [dict get $fixes $key] 1] < $need} {
                dict set fixes $key [list $branch $need]
            }
        }
    }
    return $fixes
}

proc insert_hold_cells {scenes margin passes report_file {parasitics -placement} {prefix hold}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report_file w]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics $parasitics
        set misses [hold_misses $scenes $margin $prefix]
        puts $file "pass $pass: [dict size $misses] endpoints under $margin ps"
        if {![dict size $misses]} break
        set inserted 0
        set short 0
        set moved 0
        dict for {name slacks} $misses {
            # the slow corner sees each cell at about twice its fast delay
            set need 0
            dict for {scene slack} $slacks {
                set scene_need [expr {$margin - $slack}]
                if {$scene eq "slow"} { set scene_need [expr {$scene_need * $::hold_slow_ratio}] }
                if {$scene_need > $need} { set need $scene_need }
            }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} { error "no pin $name" }
            if {[$pin is_top_level_port]} {
                incr short
                puts $file "  output port left alone: $name"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]

            # the whole chain goes in at the pin of each failing path nearest its end that can carry it
            # A chain at the endpoint itself serves every path into it, and one further up as well
            # would stack on it unseen by the setup check, so the endpoint's chain then goes alone.
            set fixes [hold_fixes $pin $slacks $margin]
            if {[dict exists $fixes [get_full_name $pin]]} {
                set fixes [dict create [get_full_name $pin] [dict get $fixes [get_full_name $pin]]]
            }
            set rest 0
            dict for {key fix} $fixes {
                lassign $fix branch branch_need
                if {$key eq ""} { set rest $branch_need; continue }
                if {$key ne [get_full_name $pin]} { incr moved }
                set box [[sta::sta_to_db_pin $branch] getBBox]
                set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
                foreach cell [hold_chain $branch_need] {
                    insert_buffer -buffer_cell $cell -load_pins $branch -location $location \
                        -buffer_name hold_cell -net_name hold_net
                    incr inserted
                }
            }
            if {$rest <= 0} continue
            set need $rest

            # otherwise cells that the pin's setup slack can't carry stay out, and the pin is listed
            # A macro input keeps its whole chain, because its hold at FF can't be mended by the
            # clock period and its setup rests on a typical-only view.
            set setup_room [expr {[get_property $pin slack_max] - $::hold_setup_guard}]
            if {[[[$iterm getInst] getMaster] isBlock]} { set setup_room 1e9 }
            set chain {}
            foreach cell [hold_chain $need] {
                set cost [dict get $::hold_cell_setup_delays $cell]
                if {$cost > $setup_room} break
                set setup_room [expr {$setup_room - $cost}]
                lappend chain $cell
            }
            if {[llength $chain] < [llength [hold_chain $need]]} {
                incr short
                puts $file "  short of setup room: $name needs [format %.1f $need] ps"
            }

            set box [$iterm getBBox]
            set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            foreach cell $chain {
                insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                    -buffer_name hold_cell -net_name hold_net
                incr inserted
            }
        }
        puts $file "pass $pass: $inserted delay cells, $moved branches mended, $short endpoints short of setup room"
        flush $file
        detailed_placement
    }
    close $file
}
