source flow/common.tcl
source flow/fill.tcl
source flow/antenna_passes.tcl

# a repair round after the first runs in a session of its own, from the database and extraction saved at the round's
# start (ECO_RESUME gives the round), since repair_timing in a session that has already routed did not repeat at the top
source flow/eco_common.tcl

set block [ord::get_db_block]
set eco $build/eco
file mkdir $eco

proc violations {} {
    set figures [dict create]
    foreach corner $::repair_corners {
        dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
        dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    }
    foreach check {slew capacitance fanout} {
        utl::teeStringBegin
        report_check_types -max_$check -violators
        dict set figures $check [regexp -all {VIOLATED} [utl::teeStringEnd]]
    }
    return $figures
}

proc clean {figures} {
    dict for {name value} $figures {
        if {[string match setup_* $name] || [string match hold_* $name]} {
            if {$value < 0} {
                return 0
            }
        } elseif {$value > 0} {
            return 0
        }
    }
    return 1
}

set route_args [list -output_drc $reports/final_drc.rpt -verbose 1]
set summary [open $reports/final_eco.txt [expr {$first_round ? "a" : "w"}]]

for {set round $first_round} {1} {incr round} {
    if {$round == $first_round && [info exists ::env(ECO_RESUME)]} {
        read_routed_parasitics $eco/round_$round.spef $repair_corners
    } else {
        extract_copy round_$round
    }

    # the port budgets follow the clock arrival, so the constraints are read once the first parasitics are in
    if {$round == $first_round} {
        set ::clock_tree_built 1
        read_constraints $sdc_func
        foreach port $free_scan_ports {
            unset_case_analysis [get_ports $port]
        }
    }
    set figures [violations]
    set line [join [lmap {name value} $figures {format "%s %s" $name [expr {[string is integer $value] ? $value : [format %.3f $value]}]}]]
    puts $summary "round $round[expr {$round == $first_round && $first_round ? { again} : {}}]: $line"
    puts "eco round $round: $line"
    if {[clean $figures]} {
        puts $summary [expr {$round == 0 ? "nothing to fix, the routed database is final" : "clean after $round rounds"}]
        break
    }
    if {$round == $eco_rounds} {
        puts $summary "violations left after $round rounds"
        break
    }

    if {$round != $first_round} {
        puts $summary "  repair in a session of its own"
        close $summary
        set log $build/logs/final_eco_round_$round.log
        puts "eco round $round: repair in a session of its own, see $log"
        if {[catch {exec env ECO_RESUME=$round openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/eco.tcl \
                >$log 2>@1} message]} {
            error "eco round $round failed, see $log: $message"
        }
        exit
    }

    set before [snapshot]
    remove_plain_fill
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0 -sequence $setup_sequence
    set_dont_use $hold_dont_use
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_use $hold_dont_use

    # only new and resized cells move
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
    detailed_route {*}$route_args
    filler_placement $fill_cells
    global_connect

    # the repair's reroute left a scan-mode net of release 1.5's tile over its ratio (286 against 200 on Metal3)
    antenna_passes
}
close $summary

if {![design_is_routed]} {
    error "unrouted nets remain"
}
check_placement -verbose
check_supplies
check_antennas -report_file $reports/final_antennas.rpt

# the fill that the last round's extraction saw
read_fill $eco/round_$round.fill fill

# the database and the def go out before any extraction in this session
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file copy -force $eco/round_$round.spef $build/final.spef
report_design_area
