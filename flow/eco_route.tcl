source flow/settings.tcl
source flow/route_passes.tcl
read_libs slow
read_db $::env(INPUT)
kit_layers
set block [ord::get_db_block]

# The ECO sessions take up the wires of the nets they change and leave them to this session, so
# the block is routed once: a pass over it takes over an hour, and with the timer and its
# parasitics loaded beside it the router went past the machine's memory. The router keeps the
# wires that stand and routes the nets without wires (flow/route_passes.tcl).
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr taken }
}
puts "eco route: $taken signal nets without wires"
set violations [route_passes eco_route $::env(ECO_ROUTE_LAST_PASS) 0 \
    "$taken signal nets without wires after the ECO sessions, passes 0 to $::env(ECO_ROUTE_LAST_PASS)"]
check_antennas -report_file $reports/eco_route_antennas.txt

set file [open $reports/eco_route_figures.txt w]
puts $file "rerouted_nets $taken"
puts $file "route_violations $violations"
close $file

write_db $::env(OUTPUT)
