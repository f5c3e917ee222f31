read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

# logic cells turned SLVT until they make 30% of all logic cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        lappend cells [list $inst ${stem}SL]
    }
}
set total [expr {[llength $cells] + $slvt}]
set wanted [expr {int(ceil(0.30 * $total)) - $slvt}]
set swapped 0
foreach item $cells {
    if {$swapped >= $wanted} {
        break
    }
    lassign $item inst name
    set master [$db findMaster $name]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
if {$swapped < $wanted} {
    error "only $swapped of $wanted cells have an SLVT twin"
}
puts "$swapped cells swapped to SLVT, [expr {$slvt + $swapped}] of about $total logic cells"

write_db $::env(BROKEN_DB)
