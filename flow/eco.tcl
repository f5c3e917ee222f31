source flow/settings.tcl
# the first corner is the one repaired: clock slew at TT, setup at SS, hold at FF, as sign-off
# judges them; the hold session loads SS as well, so that its buffers keep the setup at SS (in
# run r28 the hold session at FF alone put buffers on the banks' write data, and sign-off then
# read -44.9 ps of setup at SS there, where the setup session had estimated +0.9 ps)
set corners $::env(ECO_CORNER)
set corner [lindex $corners 0]
set name $::env(ECO_NAME)
read_libs $corners
read_db $::env(INPUT)
kit_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics of the routed wires from flow/extract.tcl, read back from SPEF, since
# extract_parasitics alone leaves the timer without them (a first run timed r24's block 114 ps off
# sign-off's hold) and a database written after it in the same session is not fit to route; the
# nets without wires, and those that the repair changes, are estimated from their placement.
# The parasitics come before the constraints, as in flow/eco_vt.tcl, because the port budgets are
# referred to the register nearest the mean clock arrival when the constraints are read; the nets
# without wires are therefore estimated before any clock is known, as signal wires.
estimate_parasitics -placement
if {[llength $corners] == 1} {
    read_spef $::env(SPEF)
} else {
    # the kit has one set of extraction rules, so every corner reads the same file
    foreach c $corners { read_spef -corner $c $::env(SPEF) }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 10 -sort_by_slack -digits 1 > $reports/${name}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical_before.txt

# cells, their places and their nets before the repair
proc inst_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    return $names
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [inst_nets $inst]]
}

# repair on the extracted parasitics; new and resized cells are legalized with the rest held
global_route -start_incremental
if {$corner eq "typical"} {
    # the scan chains' heads and tails on clk are port registers too (run r28's one port skew
    # miss, u_list.next_valid[378] at 63.2 ps from the mean at SS, is chain 6's head, behind a skew
    # buffer)
    source flow/clock_split.tcl
    unskew_port_registers clk [concat $clk_port_patterns {scan_in[*] scan_out[*]}] $reports/${name}_port_registers.txt
    # the limit is 60 ps at TT; 5 ps are left for the route of the new nets
    split_clock_nets 55 $reports/${name}_split.txt 0
} elseif {$corner eq "slow"} {
    # repair_design leaves nets under case analysis alone, so the scan ports are freed for it, as
    # in placement: in run r28 the 16 pins over the slew limit at SS were all on the scan
    # enable's tree (339 ps at fanout22898/A), which the func SDC holds at 0
    set scan_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_ports
    repair_design
    set_case_analysis 0 $scan_ports
    unset_dont_use $slvt_cells
    set_dont_use $dont_use
    # buffer removal crashed on the routed block (signal 11 in the resizer's slew estimate)
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_iterations $setup_repair_iterations
} else {
    set_dont_use $slvt_cells
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}
# cells that keep their master and place are held; the clock split moves drivers
set held {}
foreach inst [$block getInsts] {
    set key [$inst getName]
    if {[dict exists $before $key] && [lindex [dict get $before $key] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $before $key] 1] eq [$inst getLocation]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -digits 1 > $reports/${name}_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical_repaired.txt

# wires of every net that meets a new, resized, moved or reconnected cell are routed again, on
# the cell's nets before the repair as well as after
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set key [$inst getName]
    set now [inst_nets $inst]
    set was {}
    if {[dict exists $before $key]} {
        lassign [dict get $before $key] master location was
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $was eq $now} continue
    }
    incr changed
    foreach net_name [concat $now $was] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} { dict set nets $net_name $net }
    }
}
dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco $name: $changed cells new, resized or moved, [dict size $nets] nets routed again"

set file [open $reports/${name}_figures.txt w]
puts $file "corners $corners"
puts $file "changed_cells $changed"
puts $file "rerouted_nets [dict size $nets]"
puts $file "wns_ps_estimated [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "tns_ps_estimated [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ps_estimated [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $file

# the nets taken up keep no wires until flow/eco_route.tcl routes those of every session at once
write_db $::env(OUTPUT)
