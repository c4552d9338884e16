source flow/kit.tcl
source $::env(SETTINGS)

if {![info exists build]} {
    set build build/$design
}
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

set pre_cts_stages {2_floorplan 3_pdn 4_place}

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
