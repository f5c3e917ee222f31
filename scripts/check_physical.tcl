source flow/settings.tcl
read_libs slow
read_db $::env(DB)
read_sdc $::env(SDC)
kit_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$reports/physical.txt"}]

set slvt_limit 0.28
set utilization_limit 0.75
set failures 0
set figures {}
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}
proc figure {key value} {
    lappend ::figures [list $key $value]
    puts "$key $value"
}

# cell mix and utilization, fillers, decaps and taps apart
set cells 0
set slvt 0
set physical_only 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set type [$master getType]
    if {$type ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        incr physical_only
        continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "check_physical: FAIL, no standard cells in $::env(DB)"
    exit 1
}
set slvt_share [expr {double($slvt) / $cells}]
figure cells $cells
figure physical_only_cells $physical_only
figure slvt_cells $slvt
figure slvt_share_percent [format %.2f [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.2f%% of %d cells is above %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]
}

set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure core_area_um2 [format %.1f $core_area]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_percent [format %.2f [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.2f%% is above the routing bound of %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# clock network of clk, through buffers, inverters and clock gates
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    puts "check_physical: FAIL, no clk port net"
    exit 1
}
set queue [list [list [$clock_port getNet] 0]]
set tree_cells 0
set widest_fanout 0
set widest_net ""
set sinks 0
set unbuffered_sinks 0
set clock_nets [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net buffered
    dict set clock_nets $net 1
    set fanout 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        set is_buffer [regexp {^(BUF|HB|INV|CKINV)} $name]
        if {!$is_buffer && ![regexp {^ICG} $name]} {
            incr sinks
            if {!$buffered} {
                incr unbuffered_sinks
            }
            continue
        }
        incr tree_cells $is_buffer
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$buffered || $is_buffer}]]
            }
        }
    }
    if {$fanout > $widest_fanout} {
        set widest_fanout $fanout
        set widest_net [$net getName]
    }
}
figure clock_tree_cells $tree_cells
figure clock_sinks $sinks
figure clock_net_fanout_max $widest_fanout
# A built tree drives its sinks in clusters of a few tens, so a clock net with more
# than 64 loads means the tree is missing there.
set clock_tree 1
if {$tree_cells == 0 || $unbuffered_sinks > 0} {
    fail "clk has no clock tree: $tree_cells buffers and inverters, $unbuffered_sinks of $sinks sinks without one ahead of them"
    set clock_tree 0
}
if {$widest_fanout > 64} {
    fail "clock net $widest_net drives $widest_fanout loads without a tree"
    set clock_tree 0
}

# insertion delay at the register and macro clock pins, measured only on a built tree
set flop_delays {}
set macro_delays {}
if {$clock_tree} {
    # Clocks are propagated before the parasitics are estimated, because the estimate skips ideal clock nets.
    set_propagated_clock [all_clocks]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        figure parasitics $::env(SPEF)
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        # the timer sees extracted parasitics only once they are read back
        extract_parasitics -ext_model_file $kit/rcx_patterns.rules
        set spef [file rootname $report].spef
        write_spef $spef
        read_spef $spef
        figure parasitics extracted
    } else {
        estimate_parasitics -placement
        figure parasitics placement
    }
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set delay [get_property $pin arrival_max_rise]
        if {[string is double -strict $delay] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend flop_delays $delay
        }
    }

    # every macro pin on the clock network, rclk and wclk alike
    foreach cell [all_registers -clock [get_clocks clk] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set term [sta::sta_to_db_pin $pin]
            if {[$term getNet] eq "NULL" || ![dict exists $clock_nets [$term getNet]]} {
                continue
            }
            set delay [get_property $pin arrival_max_rise]
            if {[string is double -strict $delay]} {
                lappend macro_delays $delay
            }
        }
    }
}
foreach {group delays} [list flop $flop_delays macro $macro_delays] {
    figure ${group}_clock_pins [llength $delays]
    if {!$clock_tree} {
        continue
    }
    if {[llength $delays] == 0} {
        fail "no $group clock pins of clk with an arrival"
        continue
    }
    set total 0.0
    foreach delay $delays {
        set total [expr {$total + $delay}]
    }
    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    figure ${group}_insertion_min_ps [format %.1f $minimum]
    figure ${group}_insertion_max_ps [format %.1f $maximum]
    figure ${group}_insertion_mean_ps [format %.1f [expr {$total / [llength $delays]}]]
    if {$group eq "flop"} {
        figure flop_skew_ps [format %.1f [expr {$maximum - $minimum}]]
    }
}

set file [open $report w]
foreach item $figures {
    puts $file [join $item " "]
}
close $file
puts "figures in $report"

if {$failures > 0} {
    puts "check_physical: FAIL, $failures failures"
    exit 1
}
puts "check_physical: PASS"
exit 0
