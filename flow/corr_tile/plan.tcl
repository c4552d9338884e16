set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# ports matching the patterns in bus order, first pattern first
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend found $name
            }
        }
        if {![llength $found]} {
            error "pin plan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# a row of pins from start along one edge, step apart (negative steps run west or south)
proc place_row {patterns edge layer start step} {
    set position $start
    foreach name [ports_of $patterns] {
        switch $edge {
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $::width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# spine edge
# the clock enters at the middle, with the broadcast to the west of it and the dump bus to the east
set middle [expr {round($width / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0] -force_to_die_boundary
[$block findBTerm clk] setSigType CLOCK
place_row {bc_y* bc_x* bc_valid cross_en step_load rst_n} south Metal2 [expr {$middle - 9.6}] -4.8
place_row {dump_valid dump_data*} south Metal2 [expr {$middle + 9.6}] 4.8

# scan chains enter at the west end and leave at the east end, towards the next tile of the sideband
place_row {scan_mode scan_en scan_in*} south Metal2 24.0 4.8
place_row {scan_out*} south Metal2 [expr {$width - 24.0}] -4.8

# delay line near the spine corner, at the same heights on both edges so that neighbours line up
place_row {dly_in_valid dly_in_x* dly_in_y*} west Metal3 20.16 2.52
place_row {dly_out_valid dly_out_x* dly_out_y*} east Metal3 20.16 2.52

# root clock gates
# the gates on the clock port sit in the second row above the clock pin, so that a closed gate stops its whole subtree
set gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates [list [$inst getName] $inst]
    }
}
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_y [expr {[$core yMin] + [$row_site getHeight]}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
        set orient [$row getOrient]
    }
}
set gap [expr {2 * $site_width}]
set span [expr {-$gap}]
foreach gate $gates {
    set span [expr {$span + [[[lindex $gate 1] getMaster] getWidth] + $gap}]
}
set x [expr {[ord::microns_to_dbu $middle] - $span / 2 - [$core xMin]}]
set x [expr {[$core xMin] + $x / $site_width * $site_width}]
foreach gate [lsort -index 0 $gates] {
    set inst [lindex $gate 1]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}
puts "[llength $gates] root clock gates placed beside clk"
