source flow/kit.tcl
source $::env(SETTINGS)

if {![info exists build]} {
    set build build/$design
}
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

set pre_cts_stages {2_floorplan 3_pdn 4_place}
set routed_stages {6_route final}

proc read_views {corner} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::extra_lefs {
        read_lef $lef
    }
    read_liberty [cell_lib $corner]
    foreach lib [dict get $::extra_libs $corner] {
        read_liberty $lib
    }
}

proc load_checkpoint {stage corner} {
    read_db $::build/$stage.odb
    read_liberty [cell_lib $corner]
    foreach lib [dict get $::extra_libs $corner] {
        read_liberty $lib
    }
}

# sdc warnings are promoted to errors, so that a name that matches nothing stops the flow
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings while reading the constraints"
    }
}

# the spare flops have their clocks tied low, so a warning that lists spare pins alone is no fault
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set faults 0
    foreach block [lrange [split [regsub -all {\nWarning:} "\n$text" "\x01"] "\x01"] 1 end] {
        set pins [lrange [split [string trim $block] "\n"] 1 end]
        if {![llength $pins] || [llength [lsearch -all -inline -not [lmap pin $pins {string trim $pin}] spare_*]]} {
            incr faults
        }
    }
    if {$faults} {
        error "check_setup is not clean"
    }
}

# cells and macros, without fill and decap
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[string match CORE* $type] && $type ne "CORE_SPACER" || $type eq "BLOCK"} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

# placement padding in sites, where a level's settings give it: around every cell, and more around the buffers that
# the clock tree's trims stack at one pin; the detailed placer keeps it only for its session, so each stage sets it
proc set_padding {} {
    if {![info exists ::place_padding]} return
    set_placement_padding -global -left $::place_padding -right $::place_padding
    set_placement_padding -masters $::cts_buffers -left $::clock_padding -right $::clock_padding
}

# fill goes into the padding, so the padding is taken off before it and before the placement check after it
proc clear_padding {} {
    if {![info exists ::place_padding]} return
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters $::cts_buffers -left 0 -right 0
}

proc setup_routing {} {
    set_routing_layers -signal [lindex $::signal_layers 0]-[lindex $::signal_layers 1]
    dict for {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 20} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net $::supply_nets {
        check_power_grid -net $net
    }
}

# several corners in one session, for repair
proc load_corners {stage names} {
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner [cell_lib $corner]
        foreach lib [dict get $::extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build/$stage.odb
}

# parasitics of a routed layout
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# the rules are nominal, so the slow and fast corners scale the capacitance by the spread of the kit's other rule sets
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# setRC.tcl lowers the cut resistance in the database, and extraction would take it from there
proc restore_cut_resistance {} {
    set layer ""
    set cut 0
    foreach line [split [exec cat $::tech_lef] "\n"] {
        regsub {#.*} $line "" line
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set cut 0
        }
    }
}

proc extract_routed {spef} {
    restore_cut_resistance
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
}

# a copy of the nominal parasitics for each corner, read into the timer
proc read_routed_parasitics {spef names} {
    set in [open $spef]
    set text [read $in]
    close $in
    foreach corner $names {
        set scaled [file rootname $spef]_${corner}_[pid].spef
        set out [open $scaled w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::rc_scale $corner] PF"]
        close $out
        if {[llength $names] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
        file delete $scaled
    }
}

# parasitics as the stage has them: extracted once routed, else estimated from placement
proc stage_parasitics {stage names} {
    if {[file exists $::build/$stage.spef]} {
        read_routed_parasitics $::build/$stage.spef $names
    } elseif {$stage in $::routed_stages} {
        file mkdir $::build/parasitics
        set spef $::build/parasitics/${stage}_[pid].spef
        extract_routed $spef
        read_routed_parasitics $spef $names
        file delete $spef
    } else {
        estimate_parasitics -placement
    }
}

# one cell of a decap run, placed at x in row y; gives the x after it
proc run_cell {master name orient x y status} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    return [expr {$x + [$master getWidth]}]
}

# decap cells raise the Activ density of a level's rows; each stands in a run of fill with a one-site fill cell on
# either side, since its Metal1 reaches the cell edge and breaks M1.b beside a cell with pins near its edge, and it
# goes in before the wires, so that the router keeps clear of it
proc place_decaps {} {
    if {![info exists ::decap_cell]} return
    set block [ord::get_db_block]
    set db [ord::get_db]
    set decap [$db findMaster $::decap_cell]
    set guard [$db findMaster $::decap_guard]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set decap_sites [expr {[$decap getWidth] / $site_width}]

    # runs of abutting fill in each row
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::fill_cells} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    set placed 0
    set made 0
    dict for {y fill} $rows {
        set runs {}
        set run {}
        set end ""
        foreach item [lsort -integer -index 0 $fill] {
            lassign $item x width inst
            if {$end ne "" && $x != $end} {
                lappend runs $run
                set run {}
            }
            lappend run $inst
            set end [expr {$x + $width}]
        }
        lappend runs $run
        foreach run $runs {
            set first [lindex $run 0]
            set last [lindex $run end]
            set start [lindex [$first getLocation] 0]
            set sites [expr {([lindex [$last getLocation] 0] + [[$last getMaster] getWidth] - $start) / $site_width}]
            set count [expr {min($::decaps_per_run, ($sites - 2) / $decap_sites)}]
            if {$count < 1} continue
            set orient [$first getOrient]
            foreach inst $run {
                odb::dbInst_destroy $inst
            }
            set x $start
            set cells [list $guard]
            for {set index 0} {$index < $count} {incr index} {
                lappend cells $decap
            }
            lappend cells $guard
            foreach master $cells {
                set x [run_cell $master decap_$made $orient $x $y FIRM]
                incr made
            }
            incr placed $count

            # the rest of the run takes plain fill again, since filler_placement would not see the new cells
            set end [expr {$start + $sites * $site_width}]
            while {$x < $end} {
                foreach name $::fill_cells {
                    set master [$db findMaster $name]
                    if {$x + [$master getWidth] <= $end} break
                }
                set x [run_cell $master spacer_$made $orient $x $y PLACED]
                incr made
            }
        }
    }
    puts "decaps: $placed $::decap_cell cells placed"
}

# fill out of the rows, but the decaps and their guards
proc remove_plain_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells && ![string match decap_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
