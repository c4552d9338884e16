# diodes fixed beside macro pins
# the legalizer keeps out of the keep-outs, so it would put a tile pin's diode in the strip beyond the SRAM row, where
# it joins the net on a layer above the pin's wire; these diodes take the nearest free site of the nearest rows,
# keep-outs included, and the keep-out gives up the diode's place, since the placement check takes a cell in a
# keep-out for one outside the rows (DPL-0004)

# cells on the rows, as x intervals by the row's lower edge, with the buffers' placement padding
proc pin_diode_taken {} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set pad 0
        if {[$master getName] in $::cts_buffers} {
            set pad [expr {$::clock_padding * [[$master getSite] getWidth]}]
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
    return $taken
}

proc pin_diode_free {y x width} {
    if {![dict exists $::pin_diode_taken $y]} {
        return 1
    }
    foreach interval [dict get $::pin_diode_taken $y] {
        lassign $interval low high
        if {$low < $x + $width && $high > $x} {
            return 0
        }
    }
    return 1
}

proc pin_diode_cut_keepouts {box} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set bb [$blockage getBBox]
        if {[$bb xMin] >= [$box xMax] || [$bb xMax] <= [$box xMin] || [$bb yMin] >= [$box yMax] || [$bb yMax] <= [$box yMin]} {
            continue
        }
        set pieces [list \
            [list [$bb xMin] [$bb yMin] [$box xMin] [$bb yMax]] \
            [list [$box xMax] [$bb yMin] [$bb xMax] [$bb yMax]] \
            [list [$box xMin] [$bb yMin] [$box xMax] [$box yMin]] \
            [list [$box xMin] [$box yMax] [$box xMax] [$bb yMax]]]
        set soft [$blockage isSoft]
        set density [$blockage getMaxDensity]
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 <= $x0 || $y1 <= $y0} continue
            set new [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            if {$soft} {
                $new setSoft
            }
            $new setMaxDensity $density
        }
    }
}

# a fixed diode on the net at the free site nearest the pin's centre, searched over the nearest rows
proc place_pin_diode {net pin name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    if {![info exists ::pin_diode_taken]} {
        set ::pin_diode_taken [pin_diode_taken]
        set ::pin_diode_rows {}
        foreach row [$block getRows] {
            set rb [$row getBBox]
            lappend ::pin_diode_rows [list $row [$rb xMin] [$rb yMin] [$rb xMax] [$rb yMax] [[$row getSite] getWidth]]
        }
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    set near {}
    foreach entry $::pin_diode_rows {
        lassign $entry - x0 y0 x1 y1
        set cx [expr {min(max($px, $x0), $x1 - $width)}]
        lappend near [list [expr {abs(($y0 + $y1) / 2 - $py) + abs($cx - $px)}] {*}$entry]
    }
    set best ""
    foreach entry [lrange [lsort -integer -index 0 $near] 0 39] {
        lassign $entry reach row x0 y0 x1 y1 site
        if {$best ne "" && $reach >= $best_distance} break
        set last [expr {($x1 - $x0 - $width) / $site}]
        set start [expr {min(max(($px - $x0) / $site, 0), $last)}]
        for {set step 0} {$step <= 120} {incr step} {
            set found ""
            foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
                if {$index < 0 || $index > $last} continue
                set x [expr {$x0 + $index * $site}]
                if {[pin_diode_free $y0 $x $width]} {
                    set found $x
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} continue
        set distance [expr {abs($found + $width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $found $y0]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free site beside [[$pin getInst] getName]/[[$pin getMTerm] getName] for its diode"
    }

    lassign $best row x y
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient [$row getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm $::antenna_diode_pin] connect $net
    dict lappend ::pin_diode_taken $y [list $x [expr {$x + $width}]]
    pin_diode_cut_keepouts [$diode getBBox]
    return $diode
}
