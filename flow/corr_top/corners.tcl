# the tile's spread of register clock arrivals behind its clk pin, for the edge that the top gives the pin
# the tile flow writes it as a table over the pin's transition, with the late derate, as flat timing sees it; the view's
# own figures, for a sharp edge and without the derate, are 0.2 to 0.25 ns short at the slow corner and serve only
# the placeholder tile, which has no table
proc tile_insertion {corner {transition 0.0}} {
    set name [dict get $::corners $corner]
    set table ${::tile_views}_$name.insertion
    if {![file exists $table]} {
        set text [exec cat ${::tile_views}_$name.lib]
        set times {}
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
            if {![regexp $pattern $text -> time]} {
                error "tile insertion: no table at $table and no $side clock tree path in the view"
            }
            lappend times $time
        }
        return $times
    }
    if {![dict exists $::insertion_tables $name]} {
        set rows {}
        foreach line [split [exec cat $table] "\n"] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]} {
                error "tile insertion: unparsed line in $table: $line"
            }
            lappend rows $line
        }
        dict set ::insertion_tables $name $rows
    }
    # linear between the rows, held at the ends
    set rows [dict get $::insertion_tables $name]
    set below [lindex $rows 0]
    if {$transition <= [lindex $below 0]} {
        return [lrange $below 1 2]
    }
    foreach row [lrange $rows 1 end] {
        if {$transition <= [lindex $row 0]} {
            set share [expr {($transition - [lindex $below 0]) / ([lindex $row 0] - [lindex $below 0])}]
            return [list [expr {[lindex $below 1] + $share * ([lindex $row 1] - [lindex $below 1])}] \
                [expr {[lindex $below 2] + $share * ([lindex $row 2] - [lindex $below 2])}]]
        }
        set below $row
    }
    return [lrange $below 1 2]
}
set insertion_tables [dict create]

# the late edge at a tile's clock pin, at the slow corner
proc pin_transition {pin} {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
        return 0.0
    }
    return $slew
}

# compute clock arrivals at each corner: the top's registers, the srams and the tile registers, the last as the arrival
# at the tile pin plus the tile's own insertion, so that the spread of the late arrivals is the flat skew of the domain
proc pin_arrival {pin corner side} {
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {$key eq [list cclk $corner rise]} {
            lappend times [sta::time_sta_ui $time]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# the sinks of the compute domain as the flat skew counts them: the registers on cclk, and every clock pin of the
# SRAMs, whose BIST clocks have no timing check of their own and so are no register clock pins to the timer; on the
# routed top of run top_rebuild2 a BIST clock pin, left on its leaf when the eco trimmed the SRAM's other clock pins,
# was the domain's earliest sink (3.796 ns at the slow corner against 3.870 ns at its neighbours)
proc domain_sinks {} {
    set sinks {}
    set seen [dict create]
    foreach pin [all_registers -clock cclk -clock_pins] {
        lappend sinks $pin
        dict set seen [get_full_name $pin] 1
    }
    set clock_pins {}
    foreach port [get_lib_pins */$::sram_master/*] {
        if {[get_property $port is_clock]} {
            lappend clock_pins [get_name $port]
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    foreach cell [get_cells -filter "ref_name == $::sram_master" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in $clock_pins && ![dict exists $seen [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc report_clock_latencies {name} {
    sta::worst_slack_cmd max
    set report [open $::reports/$name.latency w]
    foreach corner $::repair_corners {
        set groups {registers {} srams {} tiles {}}
        set inside {}
        foreach pin [domain_sinks] {
            set cell [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            set group [expr {[$cell getName] eq $::tile_master ? "tiles" : ([$cell isBlock] ? "srams" : "registers")}]
            set early [pin_arrival $pin $corner min]
            set late [pin_arrival $pin $corner max]
            if {$early eq ""} continue
            if {$group eq "tiles"} {
                lassign [tile_insertion $corner [pin_transition $pin]] inside_min inside_max
                lappend inside $inside_min $inside_max
                dict lappend groups $group [list [expr {$early + $inside_min}] [expr {$late + $inside_min}]]
                dict lappend groups $group [list [expr {$early + $inside_max}] [expr {$late + $inside_max}]]
            } else {
                dict lappend groups $group [list $early $late]
            }
        }
        set all {}
        dict for {group times} $groups {
            if {![llength $times]} continue
            lappend all {*}$times
            set late [lmap t $times {lindex $t 1}]
            set line [format "%s cclk %s: %d pins, late arrival %.3f to %.3f ns" $corner $group [llength $times] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
            puts $report $line
            puts $line
        }
        set early [lmap t $all {lindex $t 0}]
        set late [lmap t $all {lindex $t 1}]
        set line [format "%s cclk flat skew %.3f ns late, %.3f ns early, tile insertion %.3f to %.3f ns" $corner \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
            [expr {[llength $inside] ? [tcl::mathfunc::min {*}$inside] : 0.0}] \
            [expr {[llength $inside] ? [tcl::mathfunc::max {*}$inside] : 0.0}]]
        puts $report $line
        puts $line
    }
    close $report
}
