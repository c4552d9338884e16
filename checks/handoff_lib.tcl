source checks/flat_session.tcl

set handoff [setting HANDOFF build/handoff]
set lib_dir [setting HANDOFF_LIB_DIR $handoff]
set tolerance [setting HANDOFF_LIB_TOLERANCE 0.05]
set ports [setting HANDOFF_LIB_PORTS {HSEL HWDATA[0] smp_lsb_x[0] smp_usb_y[1] tstb_sync bist_din[0] HRDATA[0] HREADYOUT irq bist_a_dout[0]}]
set work build/checks/handoff_lib

# each figure as write_timing_model takes it, the worst over the registers that the port reaches: setup is the data
# delay less the clock latency plus the setup time, hold the reverse, and an output's is its arrival after the clock edge
proc flat_input {port} {
    set found {}
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
                              -group_path_count 10000 -endpoint_path_count 2] {
            if {![$path_end is_check]} continue
            set path [$path_end path]
            set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            set check [$path_end margin]
            if {[$path_end min_max] eq "max"} {
                set kind setup
                set value [expr {$data - $latency + $check}]
            } else {
                set kind hold
                set value [expr {$latency - $data + $check}]
            }
            set edge [$path_end target_clk_edge]
            set clock [get_full_name [get_property [$edge clock] sources]]
            set key [list $port $clock ${kind}_[expr {[$edge transition] in {v fall} ? "falling" : "rising"}] $rf]
            if {![dict exists $found $key] || $value > [dict get $found $key]} {
                dict set found $key $value
            }
        }
    }
    return $found
}

proc flat_output {port} {
    set found {}
    foreach rf {rise fall} {
        foreach side {max min} {
            foreach path_end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
                                  -group_path_count 100 -endpoint_path_count 100] {
                set tag [[$path_end path] tag]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> name mark]} {
                    error "$port: no launching clock in the path tag $tag"
                }
                set launch [sta::find_clock $name]
                set value [expr {[$path_end data_arrival_time] - [$launch time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
                set clock [get_full_name [get_property $launch sources]]
                set key [list $port $clock [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $rf $side]
                if {![dict exists $found $key] || ($side eq "max") == ($value > [dict get $found $key])} {
                    dict set found $key $value
                }
            }
        }
    }
    return $found
}

# the pins of a liberty file that are asked for: capacitance, and each timing group's tables
proc read_model {file names} {
    set pins {}
    set templates {}
    set depth 0
    set pin ""
    set timing ""
    set table ""
    set template ""
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        incr count
        set text [string trim $line]
        set opens [regexp -all {\{} $text]
        set closes [regexp -all {\}} $text]
        if {[regexp {^lu_table_template\((\w+)\) \{$} $text -> template]} {
            dict set templates $template {}
        } elseif {$template ne "" && [regexp {^(variable_1|index_1)\s*(?::\s*(\w+);|\("([^"]*)"\);)$} $text -> key word list]} {
            dict set templates $template $key [expr {$key eq "index_1" ? [split [string map {" " ""} $list] ,] : $word}]
        } elseif {$template ne "" && $text eq "\}"} {
            set template ""
        } elseif {$pin eq "" && [regexp {^pin\("?([^")]+)"?\) \{$} $text -> name] && $name in $names} {
            set pin $name
            dict set pins $pin capacitance ""
            dict set pins $pin timing {}
        } elseif {$pin ne ""} {
            # inside a pin that is checked, every line must be understood
            if {$text eq "\}"} {
                if {$table ne ""} {
                    dict set timing $table $table_data
                    set table ""
                } elseif {$timing ne ""} {
                    dict set pins $pin timing [linsert [dict get $pins $pin timing] end $timing]
                    set timing ""
                } else {
                    set pin ""
                }
            } elseif {$timing eq "" && $text eq "timing() \{"} {
                set timing {related_pin "" timing_type ""}
            } elseif {$timing eq "" && [regexp {^capacitance : ([-0-9.eE+]+);$} $text -> value]} {
                dict set pins $pin capacitance $value
            } elseif {$timing eq "" && [regexp {^(direction|clock) : \w+;$} $text]} {
            } elseif {$timing ne "" && $table eq "" && [regexp {^(related_pin|timing_type|timing_sense) : "?(\w+)"?;$} $text -> key value]} {
                dict set timing $key $value
            } elseif {$timing ne "" && $table eq "" && [regexp {^(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{$} $text -> table name]} {
                set table_data [dict create template $name]
            } elseif {$table ne "" && [regexp {^(index_1|values)\("([^"]*)"\);$} $text -> key list]} {
                dict set table_data $key [split [string map {" " ""} $list] ,]
            } else {
                close $channel
                error "$file:$count: unparsed line: $text"
            }
        }
        incr depth [expr {$opens - $closes}]
    }
    close $channel
    if {$depth != 0} {
        error "$file: unbalanced braces"
    }
    return [list $pins $templates]
}

# a scalar, or a table over the output load, looked up at the load by linear interpolation
proc model_value {table templates load} {
    set values [dict get $table values]
    set template [dict get $table template]
    if {$template eq "scalar"} {
        if {[llength $values] != 1} {
            error "a scalar table with [llength $values] values"
        }
        return [lindex $values 0]
    }
    if {![dict exists $templates $template variable_1] || [dict get $templates $template variable_1] ne "total_output_net_capacitance"} {
        error "table template $template is not indexed by the output load alone"
    }
    set index [expr {[dict exists $table index_1] ? [dict get $table index_1] : [dict get $templates $template index_1]}]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
        error "table of template $template: [llength $index] index points and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

if {![info exists ::env(CORNER)]} {
    set chosen [setting HANDOFF_LIB_CORNERS {slow fast}]
    set failed 0
    set worst ""
    set rows {}

    # the top's netlist and parasitics as the model was written from them, the tile's own netlist and parasitics
    # with the capacitance scaled as the top's are, both laid out as the flat session reads them
    set top_netlist [setting TOP_NETLIST build/corr_top/final.v]
    set tile_netlist [setting TILE_NETLIST build/corr_tile/final.v]
    set tile_spef [setting TILE_SPEF build/corr_tile/final.spef]
    set sessions {}
    set models {}
    if {[catch {
        foreach folder {top/layout top/parasitics tile/layout tile/parasitics} {
            file mkdir $work/$folder
        }
        foreach {link target} [list $work/top/layout/final.v $top_netlist $work/tile/layout/final.v $tile_netlist] {
            if {![file exists $target]} {
                error "no netlist at $target"
            }
            file delete $link
            file link -symbolic $link [file normalize $target]
        }
        set channel [open $tile_spef]
        set tile_text [read $channel]
        close $channel
        if {![regexp -line {^\*C_UNIT 1 PF$} $tile_text]} {
            error "$tile_spef: capacitance unit is not 1 PF, so it is not the nominal extraction"
        }
        foreach corner $chosen {
            set name [dict get $::corners $corner]
            foreach file [list $lib_dir/corr_top_$name.lib $lib_dir/corr_top_${name}_early.lib $handoff/corr_top_$name.spef] {
                if {![file exists $file]} {
                    error "no $file"
                }
            }
            # the late view gives the input checks and the latest output arrival, the early view the earliest
            foreach {view file} [list late $lib_dir/corr_top_$name.lib early $lib_dir/corr_top_${name}_early.lib] {
                set model [read_model $file $ports]
                foreach port $ports {
                    if {![dict exists [lindex $model 0] $port]} {
                        error "no pin $port in $file"
                    }
                }
                dict set models $name $view $model
            }

            set spef $handoff/corr_top_$name.spef
            if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} [exec head -n 30 $spef] -> scale]} {
                error "$spef: no capacitance unit"
            }
            file delete $work/top/parasitics/$name.spef
            file link -symbolic $work/top/parasitics/$name.spef [file normalize $spef]
            set channel [open $work/tile/parasitics/$name.spef w]
            puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $tile_text "*C_UNIT $scale PF"]
            close $channel
            puts "$name: top parasitics $spef, tile parasitics $tile_spef at C_UNIT $scale PF"
            lappend sessions [list $corner func]
        }
        unset tile_text
    } message]} {
        puts "Error: $message"
        puts "CHECK handoff_lib FAIL none [format %.3f $tolerance]"
        exit 1
    }

    set ::env(TOP_OUT) $work/top
    set ::env(TILE_OUT) $work/tile
    set results [run_sessions checks/handoff_lib.tcl $sessions]

    # each flat figure against the model's value for the same arc, and every arc of the model on those pins
    # against a flat figure
    dict for {session found} $results {
        set corner [lindex $session 0]
        set name [dict get $::corners $corner]
        if {![dict size $found]} {
            set failed 1
            continue
        }
        if {[catch {
            foreach port $ports {
                foreach view {late early} {
                    lassign [dict get $models $name $view] pins templates
                    if {$view eq "late" && [dict exists $found [list $port load]]} {
                        set pin [dict get $pins $port capacitance]
                        set external [dict get $found [list $port load]]
                        puts [format "%s: %s looked up at %.4f pF, its pin capacitance %.4f pF and the port load %.4f pF" \
                            $name $port [expr {$pin + $external}] $pin $external]
                    }
                    set used {}
                    dict for {key flat} $found {
                        if {[lindex $key 0] ne $port || [lindex $key 1] eq "load"} continue
                        lassign $key - clock type rf side
                        # input checks and the latest arrival from the late view, the earliest arrival from the early one
                        if {($view eq "early") != ($side eq "min")} continue
                        set arcs [lsearch -all -inline -index 1 -exact \
                            [lmap timing [dict get $pins $port timing] {list $timing [dict get $timing related_pin]|[dict get $timing timing_type]}] \
                            $clock|$type]
                        if {[llength $arcs] != 1} {
                            lappend rows [list $name "$port $clock $type $rf $side" - [format %.4f $flat] "[llength $arcs] arcs in the model"]
                            set failed 1
                            continue
                        }
                        set timing [lindex $arcs 0 0]
                        lappend used $clock|$type
                        set load 0.0
                        if {$side eq ""} {
                            set table [dict get $timing ${rf}_constraint]
                        } else {
                            set table [dict get $timing cell_$rf]
                            set load [expr {[dict get $pins $port capacitance] + [dict get $found [list $port load]]}]
                        }
                        set model [model_value $table $templates $load]
                        set difference [expr {$model - $flat}]
                        set label "$port $clock $type $rf[expr {$side eq {} ? {} : " $side"}] ($view)"
                        lappend rows [list $name $label [format %.4f $model] [format %.4f $flat] [format %+.4f $difference]]
                        if {$worst eq "" || abs($difference) > $worst} {
                            set worst [expr {abs($difference)}]
                        }
                        if {abs($difference) > $tolerance} {
                            set failed 1
                        }
                    }
                    # an input's arcs are all compared on the late view; on the early view, only an output's
                    if {$view eq "early" && ![dict exists $found [list $port load]]} continue
                    foreach timing [dict get $pins $port timing] {
                        set arc [dict get $timing related_pin]|[dict get $timing timing_type]
                        if {$arc ni $used && ![string match *clock_tree_path $arc]} {
                            lappend rows [list $name "$port [string map {| { }} $arc] ($view)" model - "no flat path"]
                            set failed 1
                        }
                    }
                    if {![llength $used]} {
                        lappend rows [list $name "$port ($view)" - - "no flat path"]
                        set failed 1
                    }
                }
            }
        } message]} {
            puts "$name: $message"
            set failed 1
        }
    }

    puts [format "%-16s %-48s %8s %8s %10s" corner arc model flat difference]
    foreach row $rows {
        puts [format "%-16s %-48s %8s %8s %10s" {*}$row]
    }
    set figure none
    if {$worst ne ""} {
        set figure [format %.3f $worst]
    }
    puts "CHECK handoff_lib [expr {$failed ? {FAIL} : {PASS}}] $figure [format %.3f $tolerance]"
    exit $failed
}

# the model was written without the ports' driving cell and with no derating, so the flat session drops both too
rename set_driving_cell ""
proc set_driving_cell {args} {}
open_session $::env(CORNER) func
unset_timing_derate

foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set found [flat_input $port]
    } else {
        set found [flat_output $port]
        dict set found [list $port load] [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    }
    dict for {key value} $found {
        if {[lindex $key 1] ne "load"} {
            set value [sta::time_sta_ui $value]
        }
        puts "RESULT [list $key $value]"
    }
}
