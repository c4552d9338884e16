# chains in horizontal bands from the pin edge, each band walked column by column, up one column and down the next
proc stitch_scan_chains {count column_width} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set enable [[$block findBTerm scan_en] getNet]
    set column [ord::microns_to_dbu $column_width]

    for {set c 0} {$c < $count} {incr c} {
        set keyed {}
        foreach flop [lrange $flops [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]] {
            lassign $flop inst x y
            set index [expr {$x / $column}]
            lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
        }
        set chain [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

        set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
        foreach item $chain {
            set inst [lindex $item 0]
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # the rtl ties scan_out low until the chain takes it over
        set port [$block findBTerm "scan_out\[$c\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ni [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
                error "scan_out\[$c\] was driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        puts "scan chain $c: [llength $chain] flops"
    }
}
