source flow/kit.tcl

set activity_dir $::env(ACTIVITY_DIR)
set report_path $::env(REPORT)
set runs {sustained idle partial}
set idle_limit 0.15
set partial_limit 0.40

# typical corner, standard cells and the sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty [cell_lib typ]
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib

# flat netlist, the top with the tile's netlist under each of its six instances
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design corr_top
read_sdc constraints/corr_top_func.sdc

# extracted parasitics of the final layouts where they exist, the library's default wire load elsewhere
set_wire_load_model -name 1k
set parasitics {}
if {$::env(TILE_SPEF) ne ""} {
    foreach tile [get_cells -filter "ref_name == corr_tile" *] {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
    lappend parasitics "$::env(TILE_SPEF) (each tile)"
}
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    lappend parasitics $::env(TOP_SPEF)
}

# annotated pins
# register names survive synthesis as instance names with a suffix (u_timer.phase[3]$_DFF_PN0_), so
# their outputs take the rtl register's activity, and the clock gates take their wrapper's gclk
set annotated {}
set counts {flop 0 gate 0 sram 0}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set name [string map {/ .} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} {
        dict incr counts flop
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            lappend annotated $pin $register [expr {[get_property $pin lib_pin_name] eq "Q_N"}]
        }
    } elseif {$cell eq "sg13g2_slgcp_1" && [regexp {^(.*)\.u_gate$} $name -> wrapper]} {
        dict incr counts gate
        lappend annotated [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"] $wrapper.gclk 0
    } elseif {$cell eq $sram_master} {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            dict incr counts sram
            lappend annotated $pin [string map {/ .} [get_full_name $pin]] 0
        }
    }
}

set clock_ports [get_ports {cclk fclk}]
set input_ports {}
foreach port [get_ports * -filter "direction == input"] {
    if {[lsearch $clock_ports $port] < 0} {
        lappend input_ports $port
    }
}

proc read_activity {path} {
    set table [dict create]
    set file [open $path]
    gets $file header
    while {[gets $file line] >= 0} {
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    return [list [lrange $header 1 end] $table]
}

proc annotate {table} {
    set matched 0
    set missing 0
    foreach {pin key invert} $::annotated {
        if {![dict exists $table $key]} {
            sta::unset_power_pin_activity $pin
            incr missing
            continue
        }
        lassign [dict get $table $key] density duty
        if {$invert} {
            set duty [expr {1.0 - $duty}]
        }
        sta::set_power_pin_activity $pin $density $duty
        incr matched
    }
    foreach port $::input_ports {
        set key [get_full_name $port]
        if {![dict exists $table $key]} {
            incr missing
            continue
        }
        lassign [dict get $table $key] density duty
        sta::set_power_input_port_activity $port $density $duty
        incr matched
    }
    return [list $matched $missing]
}

# power of each run
set failed 0
set figures {}
set windows {}
set lines {}
lappend lines [format "%-10s %-22s %9s %9s %9s %9s %8s %8s" run cycles internal switching leakage total annotated missing]
foreach run $runs {
    set path $activity_dir/$run.activity
    if {![file exists $path]} {
        puts "no activity for $run: $path"
        set failed 1
        continue
    }
    lassign [read_activity $path] window table
    lassign [annotate $table] matched missing

    # a register without rtl activity means a netlist from other rtl than the bench ran
    if {$missing > 0} {
        puts "$run: $missing annotated pins have no activity in $path"
        set failed 1
    }

    # design_power gives total, sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total
    set power [sta::design_power [sta::cmd_scene]]
    set cells {}
    foreach i {0 1 2 3} {
        lappend cells [expr {[lindex $power $i] - [lindex $power [expr {16 + $i}]]}]
    }
    set total [lindex $cells 3]
    if {!($total > 0.0) || $matched == 0} {
        puts "no standard-cell power for $run"
        set failed 1
        continue
    }
    dict set figures $run $total
    dict set windows $run $window
    lassign $cells internal switching leakage
    lappend lines [format "%-10s %-22s %9.3f %9.3f %9.3f %9.3f %8d %8d" $run "[lindex $window 1] to [lindex $window 2]" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $matched $missing]
}

# ratios against the limits
lappend lines ""
foreach {run limit} [list idle $idle_limit partial $partial_limit] {
    if {![dict exists $figures sustained] || ![dict exists $figures $run]} {
        lappend lines "ratio $run/sustained: not computed"
        set failed 1
        continue
    }
    set ratio [expr {[dict get $figures $run] / [dict get $figures sustained]}]
    set verdict pass
    if {$ratio > $limit} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "ratio %-8s %6.2f %%  limit %4.1f %%  %s" $run/sustained [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict]
}

lappend lines ""
lappend lines "corner typ_1p20V_25C, cclk 7.5 ns, fclk 20 ns, power in mW, sram macros excluded"
lappend lines "netlists $::env(TILE_NETLIST) (six instances) and $::env(TOP_NETLIST)"
lappend lines "parasitics [expr {[llength $parasitics] ? [join $parasitics {, }] : {none}}], wire load 1k on other nets"
set annotated_nets [expr {[llength $annotated] / 3 + [llength $input_ports]}]
set flop_pins [expr {[llength $annotated] / 3 - [dict get $counts gate] - [dict get $counts sram]}]
lappend lines "nets annotated from the rtl simulation: $annotated_nets of [llength [get_nets -hierarchical *]], the rest propagated"
lappend lines "  [dict get $counts flop] registers ($flop_pins outputs), [dict get $counts gate] clock gates,\
    [dict get $counts sram] sram outputs, [llength $input_ports] input ports"
foreach run $runs {
    if {[dict exists $windows $run]} {
        set window [dict get $windows $run]
        lappend lines "window $run: cycles [lindex $window 1] to [lindex $window 2] ([lindex $window 3] ns), [lrange $window 4 end]"
    }
}
lappend lines [expr {$failed ? "POWER FAIL" : "POWER PASS"}]

set report [open $report_path w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit $failed
