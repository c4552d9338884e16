source checks/power_load.tcl

set report_path $::env(REPORT)

# units in report order, the first of a shared cone's units takes its cell
set units {
    lag          {tile "lag cells"}
    chain        {tile "shift chain and dump control"}
    copies       {tile "broadcast copies and buffers"}
    line         {tile "delay line"}
    tile_clock   {tile "clock tree and gates"}
    tile_test    {tile "reset and scan"}
    tile_spare   {tile "spare cells"}
    tile_fill    {tile "fill, decap and antenna cells"}
    tile_other   {tile "other logic"}
    bus          {top "broadcast buffers"}
    links        {top "delay line links"}
    feeder       {top "feeders"}
    engine       {top "engines"}
    sram         {top "SRAM ports and BIST"}
    readout      {top "readout"}
    timer        {top "timer"}
    top_clock    {top "clock tree and gates"}
    top_test     {top "reset and scan"}
    top_spare    {top "spare cells"}
    top_fill     {top "fill, decap and antenna cells"}
    top_other    {top "other logic"}
    unassigned   {{} "unassigned"}
}
set groups {
    clock    "clock network"
    register "registers"
    logic    "combinational"
    gate     "clock gates"
    fill     "physical cells"
}

# instance names, first match
# the top's clock gates split into strips keep their wrapper's name with underscores (u_bist_u_in_gate_u_gate_strip0)
set name_rules {
    tile {
        {^spare_} tile_spare
        {^g_lag\[[0-9]+\]\.u_lag\.(xx|yy|xy|yx)_out\[} chain
        {^g_lag\[} lag
        {^(u_dump\.|load_q|cross_en_q|bc_valid_q|u_(auto|cross|auto_chain|cross_chain)_gate\.)} chain
        {^copy_} copies
        {^u_line} line
    }
    top {
        {^spare_} top_spare
        {^u_feeder_(lsb|usb)[._]} feeder
        {^g_lane\[[0-9]+\]\.u_engine\.} engine
        {^(g_lane\[[0-9]+\]\.u_sram\.|u_bist\.|u_bist_u_)} sram
        {^u_(readout|fifo|ahb)[._]} readout
        {^u_timer\.} timer
    }
}

# registers that drive the broadcast buses, so the buffers on their outputs are counted as broadcast buffering
set broadcast_rules {
    tile {}
    top {
        {^u_feeder_(lsb|usb)\.out_(x|y|valid)\[?[0-9]*\]?\$} bus
        {^u_timer\.(step_load|cross_lsb|cross_usb)\$} bus
    }
}

# ports of each netlist, and the tile's pins as the top sees them
set port_rules {
    tile {
        {^(bc_|step_load|cross_en)} copies
        {^dly_} line
        {^dump_} chain
        {^(rst_n|scan_)} tile_test
        {^clk$} tile_clock
    }
    top {
        {^(crst_n|frst_n|scan_)} top_test
        {^(cclk|fclk)$} top_clock
        {^(HRDATA|HREADYOUT|HRESP|irq)} readout
        {^bist_[ab]_dout} sram
    }
    tile_pins {
        {^(bc_|step_load|cross_en)} bus
        {^dly_} links
        {^dump_} engine
        {^(rst_n|scan_)} top_test
        {^clk$} top_clock
    }
}

set level_units {
    tile {clock tile_clock test tile_test spare tile_spare fill tile_fill other tile_other}
    top {clock top_clock test top_test spare top_spare fill top_fill other top_other}
}

set register_cells {}
foreach inst [all_registers -cells] {
    dict set register_cells [get_property $inst ref_name] 1
}
dict unset register_cells $sram_master

proc match {rules name} {
    foreach {pattern unit} $rules {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return {}
}

# leaf cells and nets of one netlist
# a net is keyed by its object, a cell by its name inside the netlist
proc read_scope {scope level} {
    global kind buffer outs ins driver loads
    array unset kind
    array unset buffer
    array unset outs
    array unset ins
    array unset driver
    array unset loads

    set nets [$scope net_iterator]
    while {[$nets has_next]} {
        set net [$nets next]
        set loads($net) {}
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            set port [$pin port_name]
            if {[$pin is_hierarchical]} {
                if {[get_property $pin direction] eq "output"} {
                    set driver($net) [list tile_pins $port]
                } else {
                    lappend loads($net) [list tile_pins $port]
                }
                continue
            }
            set name [get_name [$pin instance]]
            if {[$pin is_driver]} {
                set driver($net) [list leaf $name $port]
                lappend outs($name) $net
            } elseif {[$pin is_load]} {
                lappend loads($net) [list leaf $name $port]
                lappend ins($name) $net
            }
        }
        $pins finish

        set terms [$net term_iterator]
        while {[$terms has_next]} {
            set pin [[$terms next] pin]
            set end [list $level [$pin port_name]]
            if {[get_property $pin direction] eq "input"} {
                set driver($net) $end
            } else {
                lappend loads($net) $end
            }
        }
        $terms finish
    }
    $nets finish

    set children [$scope child_iterator]
    while {[$children has_next]} {
        set inst [$children next]
        if {![$inst is_leaf]} {
            continue
        }
        set name [get_name $inst]
        set library_cell [$inst liberty_cell]
        set cell [$library_cell name]
        set buffer($name) [expr {[$library_cell is_buffer] || [$library_cell is_inverter]}]
        if {$cell eq $::sram_master} {
            set kind($name) sram
        } elseif {[dict exists $::register_cells $cell]} {
            set kind($name) register
        } elseif {$cell eq "sg13g2_slgcp_1"} {
            set kind($name) gate
        } elseif {![info exists outs($name)]} {
            set kind($name) fill
        } else {
            set kind($name) logic
            set pins [$inst pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_driver] && [llength [get_property $pin clocks]]} {
                    set kind($name) clock
                }
            }
            $pins finish
        }
    }
    $children finish
}

# units reached from a logic cell's outputs through logic, at register inputs, gate enables, the sram and ports
proc forward {name} {
    global ends
    if {[info exists ends($name)]} {
        return $ends($name)
    }
    set ends($name) {}
    set reached {}
    foreach net $::outs($name) {
        foreach end $::loads($net) {
            foreach unit [endpoint $end] {
                dict set reached $unit 1
            }
        }
    }
    set ends($name) [dict keys $reached]
    return $ends($name)
}

proc endpoint {end} {
    global level kind
    lassign $end type name port
    if {$type ne "leaf"} {
        return [match [dict get $::port_rules $type] $name]
    }
    set level_unit [dict get $::level_units $level]
    switch $kind($name) {
        register {
            switch $port {
                D {return [named $name]}
                CLK {return [dict get $level_unit clock]}
                default {return [dict get $level_unit test]}
            }
        }
        gate {
            switch $port {
                GATE {return [named $name]}
                CLK {return [dict get $level_unit clock]}
                default {return [dict get $level_unit test]}
            }
        }
        sram {return sram}
        clock {return [dict get $level_unit clock]}
        logic {
            set unit [match [dict get $::name_rules $level] $name]
            return [expr {$unit eq [dict get $level_unit spare] ? $unit : [forward $name]}]
        }
    }
    return {}
}

proc named {name} {
    set unit [match [dict get $::name_rules $::level] $name]
    if {$unit eq ""} {
        set unit [dict get $::level_units $::level other]
    }
    return $unit
}

# unit of the register, port or logic that drives a buffer tree
proc root_unit {name} {
    global kind driver
    set net [lindex $::ins($name) 0]
    if {![info exists driver($net)]} {
        return {}
    }
    lassign $driver($net) type root
    if {$type ne "leaf"} {
        return [match [dict get $::port_rules $type] $root]
    }
    switch $kind($root) {
        register {
            set unit [match [dict get $::broadcast_rules $::level] $root]
            return [expr {$unit ne "" ? $unit : [named $root]}]
        }
        sram {return sram}
        logic {
            if {$::buffer($root)} {
                return [root_unit $root]
            }
            return [logic_unit $root]
        }
    }
    return {}
}

# buffers and inverters belong to the net they drive from its source, other logic to the units it feeds
# logic that feeds only scan, reset, spare or clock pins goes to the first of those units it reaches
proc logic_unit {name} {
    global found shared
    if {[info exists found($name)]} {
        return $found($name)
    }
    set level_unit [dict get $::level_units $::level]
    set found($name) [dict get $level_unit other]
    set reached [forward $name]
    set passive [list [dict get $level_unit test] [dict get $level_unit spare] [dict get $level_unit clock]]
    set functional {}
    foreach unit $reached {
        if {$unit ni $passive} {
            lappend functional $unit
        }
    }
    if {![llength $reached]} {
        set unit unassigned
    } elseif {![llength $functional]} {
        foreach unit $passive {
            if {$unit in $reached} {
                break
            }
        }
    } else {
        set unit {}
        if {$::buffer($name) && [llength $::ins($name)] == 1} {
            set unit [root_unit $name]
        }
        if {$unit eq ""} {
            foreach candidate [dict keys $::units] {
                if {$candidate in $functional} {
                    set unit $candidate
                    break
                }
            }
            if {[llength $functional] > 1} {
                set shared($name) [lsort $functional]
            }
        }
    }
    set found($name) $unit
    return $unit
}

proc classify {scope level_name} {
    global level kind ends found shared
    set level $level_name
    array unset ends
    array unset found
    array unset shared
    read_scope $scope $level

    set classes {}
    set level_unit [dict get $::level_units $level]
    foreach name [array names kind] {
        set group $kind($name)
        switch $group {
            sram {
                continue
            }
            register {
                set unit [named $name]
            }
            gate - clock {
                set unit [dict get $level_unit clock]
            }
            fill {
                set unit [dict get $level_unit fill]
            }
            logic {
                set unit [match [dict get $::name_rules $level] $name]
                if {$unit ne [dict get $level_unit spare]} {
                    set unit [logic_unit $name]
                }
            }
        }
        dict set classes $name [list $unit $group [expr {[info exists shared($name)] ? $shared($name) : {}}]]
    }
    return $classes
}

set start [clock seconds]
set tiles [get_cells -filter "ref_name == corr_tile" *]
set tile_classes [classify [lindex $tiles 0] tile]
set top_classes [classify [sta::top_instance] top]
puts "classified in [expr {[clock seconds] - $start}] s"

# power of every leaf cell added up by unit and group, and of all of them
proc add_up {} {
    global sum visited
    array unset sum
    set visited 0
    set scene [sta::cmd_scene]
    set scopes [list [sta::top_instance] $::top_classes]
    foreach tile $::tiles {
        lappend scopes $tile $::tile_classes
    }
    foreach {scope classes} $scopes {
        set children [$scope child_iterator]
        while {[$children has_next]} {
            set inst [$children next]
            if {![$inst is_leaf]} {
                continue
            }
            incr visited
            set name [get_name $inst]
            if {[dict exists $classes $name]} {
                lassign [dict get $classes $name] unit group shared
            } elseif {[[$inst liberty_cell] name] eq $::sram_master} {
                continue
            } else {
                lassign {unassigned logic {}} unit group shared
            }
            set power [sta::instance_power $inst $scene]
            set cell [[$inst liberty_cell] name]
            if {![info exists ::areas($cell)]} {
                set ::areas($cell) [get_property [$inst liberty_cell] area]
            }
            set area $::areas($cell)
            foreach key [list all unit,$unit group,$group cross,$unit,$group] {
                if {![info exists sum($key)]} {
                    set sum($key) {0.0 0.0 0.0 0.0 0 0.0}
                }
                lassign $sum($key) internal switching leakage total count cells_area
                set sum($key) [list [expr {$internal + [lindex $power 0]}] [expr {$switching + [lindex $power 1]}] \
                    [expr {$leakage + [lindex $power 2]}] [expr {$total + [lindex $power 3]}] [incr count] \
                    [expr {$cells_area + $area}]]
            }
            if {[llength $shared]} {
                set key [list shared $unit $shared]
                if {![info exists sum($key)]} {
                    set sum($key) {0 0.0}
                }
                set sum($key) [list [expr {[lindex $sum($key) 0] + 1}] [expr {[lindex $sum($key) 1] + [lindex $power 3]}]]
            }
        }
        $children finish
    }
}

proc row {label figures total} {
    lassign $figures internal switching leakage power count area
    set line [format "%-40s %9.3f %9.3f %9.3f %9.3f %6.2f" $label [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [expr {$power * 1e3}] [expr {100.0 * $power / $total}]]
    if {$count ne ""} {
        append line [format " %8d %11.1f" $count $area]
    }
    return $line
}

# the rows of one split, their sum and the totals
# the tool adds up its total in single precision, which can lose a few hundredths of a mW at full load, so the
# splits are held against the sum of every cell and the total of check-power is shown beside it
proc split_rows {kind names} {
    global sum
    set total [lindex $sum(all) 3]
    set lines {}
    set added {0.0 0.0 0.0 0.0 0 0.0}
    foreach {key label} $names {
        set figures [expr {[info exists sum($kind,$key)] ? $sum($kind,$key) : {0.0 0.0 0.0 0.0 0 0.0}}]
        lappend lines [row $label $figures $total]
        set next {}
        foreach a $added b $figures {
            lappend next [expr {$a + $b}]
        }
        set added $next
    }
    lappend lines [row "sum" $added $total]
    lappend lines [row "total of every cell" $sum(all) $total]
    lappend lines [row "total, as check-power" [cell_power] $total]
    return [list $lines [expr {1e3 * abs([lindex $added 3] - $total)}]]
}

set failed 0
set lines {}
set header [format "%-40s %9s %9s %9s %9s %6s %8s %11s" {} internal switching leakage total share cells "area um2"]

# sustained run by unit and group
set loaded [annotate_run sustained]
if {![llength $loaded]} {
    exit 1
}
lassign $loaded window matched missing
if {$missing > 0} {
    set failed 1
}
set start [clock seconds]
add_up
puts "added up in [expr {[clock seconds] - $start}] s"
set leaves [sta::network_leaf_instance_count]
if {$visited != $leaves} {
    lappend lines "$visited of $leaves leaf cells added up"
    set failed 1
}

set unit_labels {}
foreach {key value} $units {
    lassign $value level label
    lappend unit_labels $key [string trim "$level $label"]
}
lappend lines "standard-cell power of the sustained run by unit, cycles [lindex $window 1] to [lindex $window 2]"
lappend lines $header
lassign [split_rows unit $unit_labels] unit_lines unit_difference
lappend lines {*}$unit_lines
lappend lines ""
lappend lines "by group"
lappend lines $header
lassign [split_rows group $groups] group_lines group_difference
lappend lines {*}$group_lines

set tolerance 0.01
foreach {split_name difference} [list units $unit_difference groups $group_difference] {
    if {$difference > $tolerance} {
        lappend lines [format "sum of the %s differs from the total by %.3f mW" $split_name $difference]
        set failed 1
    }
}

# unit by group
lappend lines ""
lappend lines "by unit and group, total power"
set line [format "%-40s" {}]
foreach label [dict values $groups] {
    append line [format " %14s" $label]
}
lappend lines $line
foreach {unit label} $unit_labels {
    set line [format "%-40s" $label]
    foreach group [dict keys $groups] {
        set key cross,$unit,$group
        append line [format " %14.3f" [expr {[info exists sum($key)] ? 1e3 * [lindex $sum($key) 3] : 0.0}]]
    }
    lappend lines $line
}

# cones shared by several units
lappend lines ""
lappend lines "logic cells whose outputs reach several units, each counted in the first of them in table order"
foreach key [lsort [array names sum {shared *}]] {
    lassign $key -> unit reached
    set names {}
    foreach other [linsert $reached 0 $unit] {
        lappend names [expr {[dict exists $unit_labels $other] ? [dict get $unit_labels $other] : $other}]
    }
    lassign $sum($key) count power
    lappend lines [format "%8d cells %9.3f mW reaching %s, counted in %s" $count [expr {1e3 * $power}] \
        [join [lrange $names 1 end] ", "] [lindex $names 0]]
}

# other runs by group
lappend lines ""
set line [format "%-10s" run]
foreach label [dict values $groups] {
    append line [format " %14s" $label]
}
lappend lines "$line       sum     total  check-power"
foreach run {sustained idle partial} {
    if {$run ne "sustained"} {
        set loaded [annotate_run $run]
        if {![llength $loaded] || [lindex $loaded 2] > 0} {
            lappend lines [format "%-10s no figures, its activity is missing or incomplete" $run]
            set failed 1
            continue
        }
        add_up
    }
    set line [format "%-10s" $run]
    set added 0.0
    foreach group [dict keys $groups] {
        set value [expr {[info exists sum(group,$group)] ? [lindex $sum(group,$group) 3] : 0.0}]
        set added [expr {$added + $value}]
        append line [format " %14.3f" [expr {1e3 * $value}]]
    }
    set total [lindex $sum(all) 3]
    append line [format " %9.3f %9.3f %12.3f" [expr {1e3 * $added}] [expr {1e3 * $total}] [expr {1e3 * [lindex [cell_power] 3]}]]
    lappend lines $line
    if {1e3 * abs($added - $total) > $tolerance} {
        lappend lines "$run: sum of the groups differs from the total"
        set failed 1
    }
}

lappend lines ""
lappend lines "corner typ_1p20V_25C, cclk 7.5 ns, fclk 20 ns, power in mW, sram macros excluded, tile rows cover all six tiles"
lappend lines "physical cells are fill, decap and antenna diodes"
lappend lines "the tile's broadcast row holds the copy registers (copy_load, copy_cross_en, copy_x, copy_y, copy_valid) and the\
    buffer trees on them and on the inputs bc_x, bc_y, bc_valid, step_load and cross_en"
lappend lines "the top's broadcast row holds the buffer trees on the feeders' out_x, out_y, out_valid and the timer's step_load,\
    cross_lsb and cross_usb"
lappend lines "netlists $::env(TILE_NETLIST) (six instances) and $::env(TOP_NETLIST)"
lappend lines "parasitics [expr {[llength $parasitics] ? [join $parasitics {, }] : {none}}], wire load 1k on other nets"
lappend lines "activity from $activity_dir, $matched nets annotated in the sustained run, $missing missing"
lappend lines [expr {$failed ? "POWER BREAKDOWN FAIL" : "POWER BREAKDOWN PASS"}]

set report [open $report_path w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit $failed
