# one chain for each clock domain, walked half by half in a snake, each half in columns up one and down the next
proc stitch_domain_chain {clock port_index column_width} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set column [ord::microns_to_dbu $column_width]

    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    if {![llength $flops]} {
        error "scan: no scan flops on $clock"
    }

    # the north and south halves of the engine strip
    set sram_low ""
    set sram_high ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set box [$inst getBBox]
        if {$sram_low eq "" || [$box yMin] < $sram_low} {
            set sram_low [$box yMin]
        }
        if {$sram_high eq "" || [$box yMax] > $sram_high} {
            set sram_high [$box yMax]
        }
    }
    set middle [expr {($sram_low + $sram_high) / 2}]
    set north {}
    set south {}
    foreach flop $flops {
        if {[lindex $flop 2] > $middle} {
            lappend north $flop
        } else {
            lappend south $flop
        }
    }

    # from the scan input at the east edge westward along the north half, and back east along the south half to the
    # scan output, so that the chain turns once, at the west end
    set chain {}
    set westward 1
    foreach strip [list $north $south] {
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set index [expr {$westward ? -($x / $column) : $x / $column}]
            lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
        }
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend chain [lindex $item 0]
        }
        set westward [expr {!$westward}]
    }

    # a synchronizer's first stage may be metastable, so it never drives the scan output
    set last [lindex $chain end]
    if {[string match {*.stage\[0\]*} [string map {\\ {}} [$last getName]]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # the rtl ties the top's scan outputs low until the chains take them over
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ni [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
            error "scan: scan_out\[$port_index\] was driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    puts "scan chain $port_index on $clock: [llength $chain] flops"
}
