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

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    if {[regexp {Warning:} $text]} {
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
