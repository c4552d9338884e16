# signal nets of two or more pins that have no wire
proc unrouted_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
    }
    return $open
}
