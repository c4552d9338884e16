source flow/kit.tcl

set activity_dir $::env(ACTIVITY_DIR)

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

# activity of one run on the annotated pins, or an empty list when the run has no activity file
proc annotate_run {run} {
    set path $::activity_dir/$run.activity
    if {![file exists $path]} {
        puts "no activity for $run: $path"
        return {}
    }
    lassign [read_activity $path] window table
    lassign [annotate $table] matched missing

    # a register without rtl activity means a netlist from other rtl than the bench ran
    if {$missing > 0} {
        puts "$run: $missing annotated pins have no activity in $path"
    }
    return [list $window $matched $missing]
}

# standard-cell power as internal, switching, leakage and total
# design_power gives total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total
proc cell_power {} {
    set power [sta::design_power [sta::cmd_scene]]
    set cells {}
    foreach i {0 1 2 3} {
        lappend cells [expr {[lindex $power $i] - [lindex $power [expr {16 + $i}]]}]
    }
    return $cells
}
