source flow/settings.tcl
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]
set dbu [$block getDbUnitsPerMicron]

# first routed signal net, any signal net on a database without routing
set victim NULL
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    if {$victim eq "NULL"} {
        set victim $net
    }
    if {[$net getWire] ne "NULL"} {
        set victim $net
        break
    }
}
if {$victim eq "NULL"} {
    error "no signal net to break"
}

# 4 um segment on the reserved track nearest the block centre
set tracks [[$block findTrackGrid $layer] getGridX]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set nearest [lindex $tracks 0]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_period} {
    set track [lindex $tracks $index]
    if {abs($track - $middle) < abs($nearest - $middle)} {
        set nearest $track
    }
}
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set wire [$victim getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $victim]
} else {
    $encoder append $wire
}
$encoder newPath $layer ROUTED
$encoder addPoint $nearest [expr {$y - 2 * $dbu}]
$encoder addPoint $nearest [expr {$y + 2 * $dbu}]
$encoder end
puts "net [$victim getName]: $reserved_layer segment added on the reserved track at [expr {double($nearest) / $dbu}] um"

write_db $::env(BROKEN_DB)
