source flow/settings.tcl
read_libs slow
read_db $::env(INPUT)
read_sdc $::env(SDC)
kit_layers
set_dont_use $dont_use
set_dont_use $slvt_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins off the core clock net
# The tree builder would give the macros a tree of their own and clock them early, so they
# wait beside it and join the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
if {[llength $macro_clock_pins] != 16} {
    error "expected 16 macro clock pins on [$clock_net getName], found [llength $macro_clock_pins]"
}

# port registers of clk on a subtree of their own for each edge
# Sign-off holds every register on a port path to within 5% of the period of their mean arrival.
# In one tree with the other 21,000 flops the ret_data beat registers came 87.4 ps after that
# mean (run r15). Behind a buffer of their own, each edge's port registers get a subtree whose
# insertion delay the tree builder balances against the rest.
set port_edges {}
foreach {edge patterns} $clk_port_edges {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set clock_iterm [$inst findITerm CLK]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] ne $clock_net} continue
            if {[dict exists $port_edges [$inst getName]]} continue
            dict set port_edges [$inst getName] [list $edge $clock_iterm]
        }
    }
}
set port_buffer_master [[ord::get_db] findMaster $port_clock_buffer]
set file [open $reports/cts_port_registers.txt w]
foreach {edge patterns} $clk_port_edges {
    set iterms {}
    set x 0
    set y 0
    dict for {name entry} $port_edges {
        lassign $entry register_edge iterm
        if {$register_edge ne $edge} continue
        lappend iterms $iterm
        lassign [[$iterm getInst] getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    if {![llength $iterms]} { error "cts: no port register of clk on the $edge edge" }
    set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_ports_$edge]
    set port_net [odb::dbNet_create $block clknet_ports_$edge]
    $port_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $port_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $port_net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    puts $file "$edge: [llength $iterms] port registers behind [$buffer getName]"
}
close $file
detailed_placement

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# root buffer at the clk pin
# The gates' tree starts in the middle of the block, so the port's BUFx2 drove 132 um of wire
# with a 195 ps slew, and its delay differs between launch and capture without any credit.
set pin_box [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net [$clock_net getName] \
    -location [list [expr {[$pin_box xMax] / double($dbu) + 1.0}] [expr {[$pin_box yMin] / double($dbu)}]] \
    -buffer_name clkbuf_port -net_name clknet_port

# nets of the core clock tree that no clock gate stops
proc ungated_tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $found
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[string match DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# macro clock pins, each behind a buffer of its own on the net above the nearest leaf
# On a leaf a macro was clocked 50 to 120 ps after the flops around it (run r15: the link
# register file at 665 ps, the W4 terms that it feeds at 539 ps), which took that from the
# read into the W4 terms and gave the same to the hold of the macros' inputs.
set parents {}
foreach net [ungated_tree_nets $clock_net] {
    if {$net eq $clock_net || ![drives_flops $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend parents [list [$input getNet] $driver]
}
if {![llength $parents]} { error "no ungated leaf of the clock tree with a buffer above it" }
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set file [open $reports/cts_macro_clocks.txt w]
set index 0
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach parent $parents {
        lassign $parent net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    lassign $best net driver
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    set macro_box [[$iterm getInst] getBBox]
    if {$px - [$macro_box xMin] < [$macro_box xMax] - $px} {
        set bx [expr {[$macro_box xMin] - 3 * $dbu}]
    } else {
        set bx [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    puts $file [format "%s/%s %s beside %s, %.1f um from the leaf buffer %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$net getName] [expr {$best_distance / double($dbu)}] \
        [$driver getName]]
    incr index
}
close $file

# scan chains in clock leaf order
source flow/scan_order.tcl

# long scan links behind a buffer at their flop
# The re-order stretches some links across the block, and the wire then loads the flop's
# functional QN net (u_alloc.free_odd[119] drove 194 um of link and took 256 ps to QN in run
# r16's first tree). A buffer beside the flop drives the link instead.
set link_master [[ord::get_db] findMaster $scan_link_buffer]
set long_links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} continue
    set box [$qn getBBox]
    set qx [expr {([$box xMin] + [$box xMax]) / 2}]
    set qy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        set si_box [$iterm getBBox]
        if {abs([$si_box xMin] - $qx) + abs([$si_box yMin] - $qy) > $scan_link_length * $dbu} {
            lappend long_links [list $net $iterm $qx $qy]
        }
    }
}
set index 0
foreach link $long_links {
    lassign $link net iterm qx qy
    set buffer [odb::dbInst_create $block $link_master scan_link_$index]
    set link_net [odb::dbNet_create $block scan_link_net_$index]
    $iterm disconnect
    $iterm connect $link_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link_net
    $buffer setLocation $qx $qy
    $buffer setPlacementStatus PLACED
    incr index
}
puts "scan links behind a buffer: $index"

# port budgets again, now from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# useful skew at failing flops and clock gates
# A flop that captures failing paths is clocked later by a buffer in front of its clock pin,
# one buffer a pass, while the paths it launches keep more slack than those it captures. A
# clock gate whose enable fails is moved with all its flops, against the paths they launch.
# Sinks of one net share the buffer. Flops on port paths keep their edge, since the port
# budgets count from their mean arrival. The path ends are read out before any pin is
# queried, because a query of hold slack frees them.
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    return ""
}

# QN pins of the flops behind a clock gate
proc gated_qn_pins {gate_clock_iterm} {
    set pins {}
    set queue [list [[[$gate_clock_iterm getInst] findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            } elseif {[$inst findITerm QN] ne "NULL"} {
                lappend pins [sta::find_pin [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]/QN]
            }
        }
    }
    return $pins
}

proc on_port_path {d_pin qn_pin} {
    foreach start [get_fanin -to $d_pin -startpoints_only -flat] {
        if {[$start is_top_level_port]} { return 1 }
    }
    foreach end [get_fanout -from $qn_pin -endpoints_only -flat] {
        if {[$end is_top_level_port]} { return 1 }
    }
    return 0
}

set file [open $reports/cts_useful_skew.txt w]
set skew_buffers 0
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
        lappend ends [list [get_property $path_end endpoint] [sta::time_sta_ui [$path_end slack]]]
    }
    set leaf_pins [dict create]
    foreach end $ends {
        lassign $end d_pin slack
        if {[$d_pin is_top_level_port]} continue
        set cell [get_cells -of_objects $d_pin]
        set clock_pin [pin_of $cell CLK]
        switch [get_property $d_pin lib_pin_name] {
            D { set qn_pins [list [pin_of $cell QN]] }
            ENA { set qn_pins [gated_qn_pins [sta::sta_to_db_pin $clock_pin]] }
            default { continue }
        }
        if {$clock_pin eq "" || [lsearch $qn_pins ""] >= 0 || ![llength $qn_pins]} continue
        set room 1e9
        foreach qn_pin $qn_pins { set room [expr {min($room, [get_property $qn_pin slack_max])}] }
        if {$room - $skew_step < $slack + $skew_step} continue
        set port_path 0
        foreach qn_pin $qn_pins { if {[on_port_path $d_pin $qn_pin]} { set port_path 1; break } }
        if {$port_path} continue
        set leaf [[sta::sta_to_db_pin $clock_pin] getNet]
        dict lappend leaf_pins [$leaf getName] $clock_pin
        puts $file [format "pass %d %s slack %.1f room %.1f leaf %s" $pass [get_full_name $cell] $slack $room [$leaf getName]]
    }
    if {![dict size $leaf_pins]} break
    dict for {leaf pins} $leaf_pins {
        set x 0
        set y 0
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + [$box xMin]}]
            set y [expr {$y + [$box yMin]}]
        }
        set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
        insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $location \
            -buffer_name skew_buffer -net_name skew_net
        incr skew_buffers
    }
    detailed_placement
    estimate_parasitics -placement
}
puts $file "skew buffers: $skew_buffers"
close $file

# setup repair on the built tree, slvt allowed
report_checks -path_delay max -digits 1 > $reports/cts_setup_skewed.txt
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -skip_last_gasp -max_iterations $setup_repair_iterations
set_dont_use $slvt_cells
detailed_placement
estimate_parasitics -placement

source flow/port_skew.tcl
report_port_skew $reports/cts_port_skew.txt $clk_port_patterns
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -digits 1 > $reports/cts_setup_before.txt

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/cts_hold_before.txt
set file [open $reports/cts_figures.txt w]
puts $file "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file

write_db $build/5_1_cts.odb
