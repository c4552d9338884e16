# the routed database, the saved start of round ECO_RESUME, or the saved route of round ECO_ANTENNA, whose antenna
# passes start the session
if {[info exists ::env(ECO_ANTENNA)]} {
    set first_round [expr {$::env(ECO_ANTENNA) + 1}]
    load_corners eco/round_$::env(ECO_ANTENNA)_routed $repair_corners
} elseif {[info exists ::env(ECO_RESUME)]} {
    set first_round $::env(ECO_RESUME)
    load_corners eco/round_$first_round $repair_corners
} else {
    set first_round 0
    load_corners 6_route $repair_corners
}
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells

# cell, place and nets of every instance, to find what a round changed
proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] $nets]
    }
    return $state
}

# signal nets on every cell that the round added, moved, resized or removed
proc touched_nets {before} {
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    dict for {name state} $before {
        if {[$::block findInst $name] eq "NULL"} {
            lappend names {*}[lindex $state 4]
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}
