# the tile's spread of register clock arrivals behind its clk pin, from its views
proc tile_insertion {corner} {
    set text [exec cat ${::tile_views}_[dict get $::corners $corner].lib]
    set times {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
        regexp $pattern $text -> time
        lappend times $time
    }
    return $times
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

proc report_clock_latencies {name} {
    sta::worst_slack_cmd max
    set report [open $::reports/$name.latency w]
    foreach corner $::repair_corners {
        lassign [tile_insertion $corner] inside_min inside_max
        set groups {registers {} srams {} tiles {}}
        foreach pin [all_registers -clock cclk -clock_pins] {
            set cell [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            set group [expr {[$cell getName] eq $::tile_master ? "tiles" : ([$cell isBlock] ? "srams" : "registers")}]
            set early [pin_arrival $pin $corner min]
            set late [pin_arrival $pin $corner max]
            if {$early eq ""} continue
            if {$group eq "tiles"} {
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
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] $inside_min $inside_max]
        puts $report $line
        puts $line
    }
    close $report
}
