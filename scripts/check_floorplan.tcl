source flow/settings.tcl

set misses 0
proc miss {message} {
    incr ::misses
    puts "MISS: $message"
}
proc pass {message} {
    puts "ok: $message"
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc buffer_input {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return [list [$inst findITerm A] 0]
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return [list [$inst findITerm A] 1]
    }
    return {}
}

# source of a net traced back through buffers, and through clock gates if asked: {port|cell name inversions}
proc trace_back {net {through_gates 0}} {
    if {$net eq "NULL"} {
        return {}
    }
    set key "$net $through_gates"
    if {[info exists ::traced($key)]} {
        return $::traced($key)
    }
    set ::traced($key) {}
    set result {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list port [$bterm getName] 0]
        }
    }
    if {$result eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            set input [buffer_input $driver]
            if {$input eq "" && $through_gates} {
                set input [list [$driver findITerm CLK] 0]
            }
            if {$input eq "" || [lindex $input 0] eq "NULL"} {
                set result [list cell [$driver getName] 0]
            } else {
                lassign [trace_back [[lindex $input 0] getNet] $through_gates] kind source inversions
                set result [list $kind $source [expr {$inversions + [lindex $input 1]}]]
            }
        }
    }
    set ::traced($key) $result
    return $result
}

# scan inputs and scan_out ports reached from a net through buffers: {{kind name inversions} ...}
proc trace_forward {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop [$inst getName] $inversions]
                continue
            }
            set input [buffer_input $inst]
            if {$input ne "" && [lindex $input 0] eq $term} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + [lindex $input 1]}]]
                }
            }
        }
    }
    return $found
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]

# Utilization counts cells and macros over the core, which the frozen outline
# sized at 0.52. Placement repair may add up to about 13 points.
set utilization_range {0.50 0.65}
lassign $core x0 y0 x1 y1
set core_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
foreach measured $core_size frozen $frozen_core {
    if {abs($measured - $frozen) > 0.001} {
        miss "core [join $core_size { x }] um is not the frozen outline [join $frozen_core { x }] um"
    }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells [list [$inst getName] [box_list [$inst getBBox]] [$inst getPlacementStatus]]
    }
}
lassign $core x0 y0 x1 y1
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
} else {
    pass [format "utilization %.3f (cells %.0f um2, core %.0f um2, macros %.0f um2)" $utilization $cell_area $core_area $macro_area]
}
set aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
if {$aspect < 1.3 || $aspect > 1.5} {
    miss [format "core aspect %.2f, planned 1.4" $aspect]
} else {
    pass [format "core aspect %.2f" $aspect]
}
set unplaced 0
foreach cell $cells {
    if {[lindex $cell 2] eq "NONE" || [lindex $cell 2] eq "UNPLACED"} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    miss "$unplaced standard cells are not placed"
}

# macro keep-outs
set macro_counts [dict create]
foreach macro $macros {
    dict incr macro_counts [[$macro getMaster] getName]
}
foreach {master count} {fakeram_256x64 8 fakeregfile_128x64 4} {
    set found [expr {[dict exists $macro_counts $master] ? [dict get $macro_counts $master] : 0}]
    if {$found != $count} {
        miss "$found $master macros, planned $count"
    }
}
# A keep-out is a halo, a hard blockage or rows cut back around the macro, at
# least row_halo wide on every side.
set keepout_width [expr {round($row_halo * $dbu)}]
set rows {}
foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
}
set keepouts {}
foreach macro $macros {
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name is not fixed"
    }
    lassign [box_list [$macro getBBox]] mx0 my0 mx1 my1
    if {$mx0 < [lindex $core 0] || $my0 < [lindex $core 1] || $mx1 > [lindex $core 2] || $my1 > [lindex $core 3]} {
        miss "macro $name lies outside the core"
    }
    set keepout [list [expr {$mx0 - $keepout_width}] [expr {$my0 - $keepout_width}] \
                     [expr {$mx1 + $keepout_width}] [expr {$my1 + $keepout_width}]]
    set present 0
    set halo [$macro getHalo]
    if {$halo ne "NULL" && [tcl::mathfunc::min {*}[box_list $halo]] >= $keepout_width} {
        set present 1
    }
    foreach blockage [$block getBlockages] {
        set area [box_list [$blockage getBBox]]
        if {![$blockage isSoft] && [lindex $area 0] <= [lindex $keepout 0] && [lindex $area 1] <= [lindex $keepout 1] &&
            [lindex $area 2] >= [lindex $keepout 2] && [lindex $area 3] >= [lindex $keepout 3]} {
            set present 1
        }
    }
    set crossing_rows 0
    foreach row $rows {
        if {[overlaps $row $keepout]} {
            incr crossing_rows
        }
    }
    if {$crossing_rows == 0} {
        set present 1
    }
    if {!$present} {
        miss "macro $name has no keep-out of $row_halo um ($crossing_rows rows reach into it)"
    }
    lappend keepouts [list $name $keepout]
}
set intruders 0
foreach cell $cells {
    foreach keepout $keepouts {
        if {[overlaps [lindex $cell 1] [lindex $keepout 1]]} {
            if {$intruders < 5} {
                miss "cell [lindex $cell 0] lies in the keep-out of [lindex $keepout 0]"
            }
            incr intruders
        }
    }
}
foreach first $keepouts {
    foreach second $keepouts {
        if {[lindex $first 0] < [lindex $second 0] && [overlaps [lindex $first 1] [lindex $second 1]]} {
            miss "keep-outs of [lindex $first 0] and [lindex $second 0] overlap"
        }
    }
}
if {$intruders == 0} {
    pass "[llength $macros] macros with keep-outs free of cells"
} else {
    miss "$intruders cells in macro keep-outs"
}

# Descriptor macros pair up from west to east. The left macro of each pair, the
# low half where the names tell, is mirrored so that its pins face east towards
# the pins of the right one.
set rams {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
        lappend rams [list $macro [[$macro getBBox] xMin]]
    }
}
set rams [lsort -integer -index 1 $rams]
if {[llength $rams] % 2} {
    miss "odd number of fakeram_256x64 macros"
}
foreach {left right} $rams {
    set left [lindex $left 0]
    set right [lindex $right 0]
    set sides {}
    foreach macro [list $left $right] {
        set pins_x0 {}
        set pins_x1 {}
        foreach term [$macro getITerms] {
            if {[$term getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$term getBBox]
            lappend pins_x0 [$box xMin]
            lappend pins_x1 [$box xMax]
        }
        set box [$macro getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[tcl::mathfunc::max {*}$pins_x1] <= $middle} {
            lappend sides west
        } elseif {[tcl::mathfunc::min {*}$pins_x0] >= $middle} {
            lappend sides east
        } else {
            lappend sides mixed
        }
    }
    set pair "[$left getName] ([$left getOrient]) and [$right getName] ([$right getOrient])"
    if {$sides ne {east west}} {
        miss "pair $pair has pins on the [join $sides { and }] sides, not facing their channel"
    } elseif {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
        miss "pair $pair is not aligned"
    } elseif {[string match *high* [$left getName]] && [string match *low* [$right getName]]} {
        miss "pair $pair mirrors the high macro, planned the low one"
    } else {
        set channel [expr {double([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
        pass "pair $pair faces a $channel um channel"
    }
}

# pins by interface edge
set edges {
    fetch_* west tag_* north ret_* north desc_* south occ_* south apb_* east
    clk west rst_n west scan_en west scan_mode west scan_in* west scan_out* west
}
set wrong_edges 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        miss "port $name belongs to no interface"
        incr wrong_edges
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] > [$box xMax]} {
        miss "port $name is not placed"
        incr wrong_edges
        continue
    }
    lassign $die dx0 dy0 dx1 dy1
    set distances [list west [expr {[$box xMin] - $dx0}] east [expr {$dx1 - [$box xMax]}] \
                       south [expr {[$box yMin] - $dy0}] north [expr {$dy1 - [$box yMax]}]]
    set edge ""
    foreach {side distance} $distances {
        if {$distance == 0} {
            set edge $side
        }
    }
    if {$edge ne $expected} {
        if {$wrong_edges < 10} {
            miss "port $name on the [expr {$edge eq {} ? {inside} : $edge}] edge, planned $expected"
        }
        incr wrong_edges
    }
    incr pins
}
if {$wrong_edges == 0} {
    pass "$pins ports on their interface edges"
} else {
    miss "$wrong_edges ports off their edges"
}

# signal layers within M1 to M7, reaching M7
set bottom_target [[$tech findLayer M1] getRoutingLevel]
set top_target [[$tech findLayer M7] getRoutingLevel]
lassign [split $signal_layers -] bottom_name top_name
set bottom_layer [$tech findLayer $bottom_name]
set top_layer [$tech findLayer $top_name]
if {$bottom_layer eq "NULL" || $top_layer eq "NULL"} {
    miss "flow signal layers $signal_layers not understood"
} elseif {[$bottom_layer getRoutingLevel] < $bottom_target || [$top_layer getRoutingLevel] != $top_target} {
    miss "flow routes signals on $signal_layers, planned within M1 to M7 up to M7"
} else {
    pass "flow routes signals on $signal_layers"
}
set bottom_level [$block getMinRoutingLayer]
set top_level [$block getMaxRoutingLayer]
if {$top_level <= 0} {
    puts "note: the database holds no signal layer range"
} elseif {$bottom_level < $bottom_target || $top_level != $top_target} {
    miss "database routes signals on levels $bottom_level to $top_level, planned within $bottom_target to $top_target up to $top_target"
} else {
    pass "database routes signals on levels $bottom_level to $top_level"
}

# M7 reservation
if {$reserved_layer ne "M7" || $reserved_period != 3} {
    miss "flow reserves every ${reserved_period}th track of $reserved_layer, planned every third M7 track"
}
set layer [$tech findLayer M7]
set grid [$block findTrackGrid $layer]
set half_width [expr {[$layer getWidth] / 2}]
if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set along {1 3}
    set across {0 2}
} else {
    set tracks [$grid getGridY]
    set along {0 2}
    set across {1 3}
}
set spans [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
        continue
    }
    set area [box_list $box]
    set from [lindex $area [lindex $across 0]]
    set to [lindex $area [lindex $across 1]]
    set index [expr {[lsearch -bisect -integer $tracks [expr {$from + $half_width}]] + 1}]
    if {$index > 0 && [lindex $tracks [expr {$index - 1}]] == $from + $half_width} {
        incr index -1
    }
    while {$index < [llength $tracks] && [lindex $tracks $index] + $half_width <= $to} {
        if {[lindex $tracks $index] - $half_width >= $from} {
            dict lappend spans $index [list [lindex $area [lindex $along 0]] [lindex $area [lindex $along 1]]]
        }
        incr index
    }
}
set reserved {}
set partial {}
dict for {index intervals} $spans {
    set reach [lindex $die [lindex $along 0]]
    foreach interval [lsort -integer -index 0 $intervals] {
        if {[lindex $interval 0] <= $reach} {
            set reach [expr {max($reach, [lindex $interval 1])}]
        }
    }
    if {$reach >= [lindex $die [lindex $along 1]]} {
        lappend reserved $index
    } else {
        lappend partial $index
    }
}
if {[llength $reserved] == 0} {
    miss "no M7 track carries a blockage across the block"
} else {
    set phase [expr {[lindex [lsort -integer $reserved] 0] % 3}]
    set wrong {}
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        if {($index % 3 == $phase) != ($index in $reserved)} {
            lappend wrong $index
        }
    }
    if {[llength $wrong] > 0 || [llength $partial] > 0} {
        miss "M7 reservation differs from every third track at [llength $wrong] tracks, [llength $partial] blocked in part (first: [lrange [concat $wrong $partial] 0 4])"
    } else {
        pass "[llength $reserved] of [llength $tracks] M7 tracks reserved, every third"
    }
}

# scan flops and their domains
# scan flops, their domains and enables
set flops [dict create]
set bad_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        miss "[$inst getName] is a $master_name, not a scan flop"
        continue
    }
    if {![string match SDFH* $master_name]} {
        continue
    }
    set name [$inst getName]
    lassign [trace_back [[$inst findITerm CLK] getNet] 1] kind root
    if {$kind ne "port"} {
        miss "clock of $name comes from no port"
    }
    dict set flops $name $root
    set enable [trace_back [[$inst findITerm SE] getNet]]
    if {$enable ne {port scan_en 0}} {
        if {$bad_enables < 5} {
            miss "SE of $name comes from [expr {$enable eq {} ? {nothing} : $enable}], not scan_en"
        }
        incr bad_enables
    }
}
if {[dict size $flops] == 0} {
    miss "no scan flops"
}
if {$bad_enables == 0} {
    pass "SE of [dict size $flops] scan flops on scan_en"
}

# Synchronizer first stages are bit 0 of the stage register of dci_sync and
# dci_reset_sync, or flops whose D comes straight from another domain or from
# a reset port, because synthesis may name a flop after another wire it drives.
set first_stage_pattern {\.stage\\?\[0\\?\]}
set reset_ports {rst_n apb_rst_n}
set first_stages {}
set named_stages 0
dict for {name domain} $flops {
    lassign [trace_back [[[$block findInst $name] findITerm D] getNet]] kind source
    if {[regexp $first_stage_pattern $name]} {
        lappend first_stages $name
        incr named_stages
    } elseif {($kind eq "port" && $source in $reset_ports) ||
              ($kind eq "cell" && [dict exists $flops $source] && [dict get $flops $source] ne $domain)} {
        lappend first_stages $name
    }
}
if {$named_stages == 0} {
    miss "no synchronizer first stage found by name"
} else {
    pass "synchronizer first stages: [join $first_stages {, }]"
}

# chains from scan_in to scan_out
set chain_count 16
set member [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm scan_in\[$index\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "chain $index: no scan_in\[$index\] net"
        continue
    }
    set targets [trace_forward [$port getNet]]
    set order {}
    set inversions 0
    set end ""
    while {1} {
        if {[llength $targets] != 1} {
            miss "chain $index: [llength $targets] scan loads after [llength $order] flops ([lrange $targets 0 2])"
            break
        }
        lassign [lindex $targets 0] kind name inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $member $name]} {
            miss "chain $index: $name already in chain [dict get $member $name]"
            break
        }
        dict set member $name $index
        lappend order $name
        incr inversions
        set targets [trace_forward [[[$block findInst $name] findITerm QN] getNet]]
    }
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index does not end on scan_out\[$index\] ([expr {$end eq {} ? {broken} : $end}])"
        continue
    }
    set chain_domains {}
    foreach name $order {
        if {[dict get $flops $name] ni $chain_domains} {
            lappend chain_domains [dict get $flops $name]
        }
    }
    if {[llength $chain_domains] != 1} {
        miss "chain $index mixes clock domains: $chain_domains"
    }
    foreach name [list [lindex $order 0] [lindex $order end]] {
        if {$name in $first_stages} {
            miss "chain $index ends on the synchronizer first stage $name"
        }
    }
    lappend chains [list $index [lindex $chain_domains 0] $order [expr {$inversions % 2}]]
}

# every scan flop on a chain, one chain for each other domain, balanced core chains
set loose [expr {[dict size $flops] - [dict size $member]}]
if {$loose > 0} {
    miss "$loose scan flops on no chain"
}
set lengths [dict create]
foreach chain $chains {
    dict lappend lengths [lindex $chain 1] [llength [lindex $chain 2]]
}
dict for {domain domain_lengths} $lengths {
    set shortest [tcl::mathfunc::min {*}$domain_lengths]
    set longest [tcl::mathfunc::max {*}$domain_lengths]
    if {$longest - $shortest > 1} {
        miss "chains on $domain range from $shortest to $longest flops"
    } else {
        pass "[llength $domain_lengths] chains on $domain of $shortest to $longest flops"
    }
    if {$domain ne "clk" && [llength $domain_lengths] != 1} {
        miss "$domain flops spread over [llength $domain_lengths] chains"
    }
}
if {[llength $chains] == $chain_count && $loose == 0} {
    pass "$chain_count chains hold all [dict size $flops] scan flops, none ends on one of [llength $first_stages] synchronizer first stages"
}

# chain list for the shift simulation
if {[info exists ::env(CHAINS)]} {
    if {![file exists $::env(CHAINS)]} {
        miss "no chain list $::env(CHAINS)"
    } else {
        set listed_parity [dict create]
        set listed_order [dict create]
        set file [open $::env(CHAINS)]
        while {[gets $file line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            if {[lindex $words 0] eq "chain"} {
                dict set listed_parity [lindex $words 1] [lindex $words 4]
            } elseif {[string is integer -strict [lindex $words 0]]} {
                dict lappend listed_order [lindex $words 0] [lindex $words 2]
            }
        }
        close $file
        foreach chain $chains {
            lassign $chain index domain order parity
            if {![dict exists $listed_parity $index] || ![dict exists $listed_order $index]} {
                miss "chain $index missing from $::env(CHAINS)"
            } elseif {[dict get $listed_parity $index] != $parity || [dict get $listed_order $index] ne $order} {
                miss "chain $index differs from $::env(CHAINS)"
            }
        }
        if {[llength $chains] == $chain_count && [dict size $listed_parity] == $chain_count} {
            pass "chain list $::env(CHAINS) matches the database"
        }
    }
}

if {$misses > 0} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
