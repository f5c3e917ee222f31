# Leaf clock nets whose sinks see more slew than the limit, at the corner loaded, are split once: the
# sinks' box is cut in two halves, and the half farther from the driver moves behind a copy of the
# driver, placed at that half's centre and fed from the driver's own input, so both halves keep the
# driver's level in the tree. The driver itself moves to the centre of the half that it keeps: in
# run r33 it stayed at one corner of the sinks' box, 75 um from the far end of its half, and that
# net, routed on M2 and M3, left 61.3 ps of slew at TT where the limit is 60. The caller
# legalizes both, and routes the driver's input and output nets again. Nets that drive buffers or
# clock gates stay, since a copy of their driver moves a whole subtree (in a first ECO run a copy at
# the far one of two buffers left hold at -60.7 ps at SS). With estimate 0 the parasitics loaded
# stand and the caller legalizes.
proc split_clock_nets {limit report_file {estimate 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report_file w]
    if {$estimate} { estimate_parasitics -placement }
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
        set sinks {}
        set worst 0.0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            # a buffer, inverter or gate that drives a net is a branch; the tree's dummy loads drive none
            set sink [$iterm getInst]
            if {[string match {[BI][UN][FV]*} [[$sink getMaster] getName]] || [string match ICG* [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
                        && [llength [[$output getNet] getITerms]] > 1} {
                        set leaf 0
                    }
                }
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} { error "clock split: no timing pin [$iterm getName]" }
            set slew [get_property $pin slew_max_rise]
            if {![string is double -strict $slew]} { error "clock split: no slew at [$iterm getName]" }
            if {$slew > $worst} { set worst $slew }
            lappend sinks $iterm
        }
        if {$leaf && $worst > $limit && [llength $sinks] >= 2} {
            lappend candidates [list $net $driver_inst $sinks $worst]
        }
    }
    foreach candidate $candidates {
        lassign $candidate net driver_inst sinks worst
        # the sinks' box is cut at the median along its longer side, and the half whose centre lies
        # farther from the driver moves; run r28 moved the sinks farthest from the driver instead,
        # which lay on both sides of it, so the copy stood 97 um from one of them (158.1 ps at TT)
        lassign [$driver_inst getLocation] dx dy
        set points {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $iterm $x $y]
        }
        set xs [lmap p $points {lindex $p 1}]
        set ys [lmap p $points {lindex $p 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
        set cut [expr {[llength $points] / 2}]
        set halves [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
        set centres {}
        foreach half $halves {
            set sx 0
            set sy 0
            foreach entry $half {
                set sx [expr {$sx + [lindex $entry 1]}]
                set sy [expr {$sy + [lindex $entry 2]}]
            }
            lappend centres [list [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]]
        }
        set distances [lmap c $centres {expr {abs([lindex $c 0] - $dx) + abs([lindex $c 1] - $dy)}}]
        set moved [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
        set far [lindex $halves $moved]
        lassign [lindex $centres $moved] cx cy
        set master [$driver_inst getMaster]
        set copy [odb::dbInst_create $block $master [$driver_inst getName]_split]
        set copy_net [odb::dbNet_create $block [$net getName]_split]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach entry $far {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        lassign [lindex $centres [expr {1 - $moved}]] nx ny
        $driver_inst setLocation $nx $ny
        puts $file [format "%s: %d sinks, worst slew %.1f ps; %d moved behind %s at (%.1f, %.1f) um, the driver moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
            [$net getName] [llength $sinks] $worst [llength $far] [$copy getName] \
            [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($dx) / $dbu}] \
            [expr {double($dy) / $dbu}] [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
    }
    puts $file "[llength $candidates] clock nets split, limit $limit ps"
    close $file
    if {$estimate} {
        detailed_placement
        estimate_parasitics -placement
    }
    return [llength $candidates]
}

# Registers on the port paths of a clock: the endpoints of its input ports and the startpoints of
# its output ports, the scan chains' heads and tails included, as sign-off counts them; clock gates
# are left out. Returns a dict of register name to clock pin.
proc port_register_clock_pins {clock_name patterns} {
    set clock_pins [dict create]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
            foreach cell_pin [get_pins -of_objects $cell] {
                if {[get_property $cell_pin lib_pin_name] ne "CLK"} continue
                if {[lsearch -exact [get_full_name [get_property $cell_pin clocks]] $clock_name] < 0} continue
                dict set clock_pins [get_full_name $cell] $cell_pin
            }
        }
    }
    return $clock_pins
}

proc port_arrival_spread {clock_pins} {
    set arrivals {}
    dict for {name pin} $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { error "port registers: no clock arrival at $name" }
        lappend arrivals [list $name $arrival]
    }
    if {![llength $arrivals]} { error "port registers: none found" }
    set total 0.0
    foreach entry $arrivals { set total [expr {$total + [lindex $entry 1]}] }
    set mean [expr {$total / [llength $arrivals]}]
    set arrivals [lsort -real -index 1 $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set worst [expr {max($mean - [lindex $low 1], [lindex $high 1] - $mean)}]
    return [format "%d port registers, mean %.1f ps, worst from the mean %.1f ps (earliest %s %.1f, latest %s %.1f)" \
        [llength $arrivals] $mean $worst [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
}

# The tree stage's useful-skew pass delays registers behind skew buffers, and skips those on port
# paths by a list of ports without the scan chains; a port register found behind a skew buffer is
# put back on the buffer's input net, and a buffer left without loads is removed.
proc unskew_port_registers {clock_name patterns report_file} {
    set block [ord::get_db_block]
    set file [open $report_file w]
    set clock_pins [port_register_clock_pins $clock_name $patterns]
    puts $file "before: [port_arrival_spread $clock_pins]"
    set moved 0
    set emptied {}
    dict for {name pin} $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match skew_buffer* [$buffer getName]]} continue
        # a later pass may have put a skew buffer behind another: climb to the first net that no
        # skew buffer drives
        set buffers {}
        set input $net
        while {1} {
            set driver [$input getFirstOutput]
            if {$driver eq "NULL" || ![string match skew_buffer* [[$driver getInst] getName]]} break
            lappend buffers [$driver getInst]
            set input [[[$driver getInst] findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $input
        incr moved
        set names {}
        foreach buffer $buffers { lappend names [$buffer getName] }
        puts $file "$name: from [$net getName] behind [join $names {, }] to [$input getName]"
        foreach buffer $buffers {
            set output [[$buffer getFirstOutput] getNet]
            set loads 0
            foreach load [$output getITerms] { if {[$load isInputSignal]} { incr loads } }
            if {!$loads && [lsearch -exact $emptied $buffer] < 0} { lappend emptied $buffer $output }
        }
    }
    foreach {buffer net} $emptied {
        puts $file "removed [$buffer getName] and [$net getName]"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    puts $file "after: [port_arrival_spread $clock_pins]"
    puts $file "$moved port registers moved, [expr {[llength $emptied] / 2}] skew buffers removed"
    close $file
    return $moved
}
