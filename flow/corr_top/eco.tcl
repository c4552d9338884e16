source flow/common.tcl

load_corners 6_route $repair_corners
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells
set_padding

set block [ord::get_db_block]
set eco $build/eco

# clock rules off
# the incremental global route of the first round stopped with a heap underflow (GRT-0183) after dropping the
# double-spacing rule of two register-tree nets itself, so the trunks lose it here
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
file mkdir $eco

# extraction drops the router's patches from the database in memory, so each round extracts a copy in its own session
proc extract_copy {name} {
    write_db $::eco/$name.odb
    set log $::build/logs/final_eco_$name.extract.log
    if {[catch {exec env ODB=$::eco/$name.odb SPEF=$::eco/$name.spef THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >$log 2>@1} message]} {
        error "extraction of $name failed, see $log: $message"
    }
    read_routed_parasitics $::eco/$name.spef $::repair_corners
}

proc figures {} {
    set found [dict create]
    foreach corner $::repair_corners {
        dict set found setup_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
        dict set found hold_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    dict set found slew [sta::max_slew_violation_count]
    dict set found capacitance [sta::max_capacitance_violation_count]
    # no fanout count: on this netlist it crashes the timer (signal 11 in CheckFanouts), and repair_design and the
    # sign-off electrical check cover fanout
    return $found
}

proc clean {found} {
    dict for {name value} $found {
        if {[string match setup_* $name] || [string match hold_* $name] ? $value < 0 : $value > 0} {
            return 0
        }
    }
    return 1
}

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

# the router stops at once (DRT-1231) on a pin that the new cells' neighbours' wires leave with no access point, on
# nets that the round did not touch; those nets lose their wires, keep their guides and are routed again
proc route_round {} {
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$::route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set nets {}
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set split [string last / $pin]
            set inst [$::block findInst [string range $pin 0 $split-1]]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {\\ {}} [string range $pin 0 $split-1]]]
            }
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin $split+1 end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        if {![llength $nets]} {
            error $message
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco route attempt $attempt: [llength [lsort -unique $nets]] nets without pin access lose their wires"
    }
    error "pins without access after $attempt attempts"
}

# no repair rounds on the top for now
# the first round's reroute (730 hold buffers and 2,157 nets) stopped on pins without access points (DRT-1231) six
# times, each on a few other nets, and once got through its first pass with 938,284 markers; until that is solved the
# final database is the routed one, extracted and checked, with its hold and setup misses open
set eco_rounds 0

set route_args [list -output_drc $reports/final_drc.rpt -droute_end_iter $route_iterations -verbose 1]
set summary [open $reports/final_eco.txt w]

for {set round 0} {1} {incr round} {
    extract_copy round_$round

    # port budgets follow the clock arrival, so the constraints are read once the first parasitics are in
    if {$round == 0} {
        set ::clock_tree_built 1
        read_constraints $sdc_func
        foreach port $unset_case_ports {
            unset_case_analysis [get_ports $port]
        }
    }
    set found [figures]
    puts $summary "round $round: $found"
    puts "eco round $round: $found"
    if {[clean $found]} {
        puts $summary [expr {$round == 0 ? "nothing to repair on the routed database" : "clean after $round rounds"}]
        break
    }
    if {$round == $eco_rounds} {
        puts $summary "violations left after $round rounds"
        break
    }

    set before [snapshot]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer,clone"
    repair_timing -hold -hold_margin $hold_margin

    # old cells stay where they are while the new and resized ones are legalized
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 3]
        }
    }
    check_placement -verbose

    set nets [touched_nets $before]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $nets] nets rerouted"
    global_route -end_incremental -congestion_report_file $reports/final_eco_congestion.rpt
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_ratio_margin
    route_round

    clear_padding
    filler_placement $fill_cells
    set_padding
    global_connect
}
close $summary

if {![design_is_routed]} {
    error "unrouted nets remain"
}
clear_padding
check_placement -verbose
check_supplies
check_antennas -report_file $reports/final_antennas.rpt

# the database and the def go out before any extraction in this session
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $eco/round_$round.spef $build/final.spef
report_design_area
