source flow/settings.tcl
set views $build/views
file mkdir $views
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the reserved M7 tracks belong to the top, so the abstract leaves them free
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "reserved $reserved_layer tracks freed in the abstract: $removed"
write_abstract_lef $views/dci.lef

# pin order, edge by edge, counter-clockwise from the south-west corner
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                [list south [expr {$y - [$die yMin]}] $x] \
                [list east [expr {[$die xMax] - $x}] $y] \
                [list north [expr {[$die yMax] - $y}] [expr {-$x}]] \
                [list west [expr {$x - [$die xMin]}] [expr {-$y}]]]
            lassign [lindex [lsort -real -index 1 $distances] 0] edge distance along
            set order [lsearch {south east north west} $edge]
            lappend pins [list $order $along [$bterm getName] $edge [[$box getTechLayer] getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}
set file [open $views/dci.pins w]
puts $file "# pin edge layer x_um y_um"
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin order along name edge layer x y
    puts $file [format "%s %s %s %.3f %.3f" $name $edge $layer $x $y]
}
close $file
