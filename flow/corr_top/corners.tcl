# the tile's spread of register clock arrivals behind its clk pin, for the edge that the top gives the pin
# the tile flow writes it as a table over the pin's transition, with the late derate, as flat timing sees it; the view's
# own figures, for a sharp edge and without the derate, are 0.2 to 0.25 ns short at the slow corner and serve only
# the placeholder tile, which has no table
proc tile_insertion {corner {transition 0.0}} {
    set name [dict get $::corners $corner]
    set table ${::tile_views}_$name.insertion
    if {![file exists $table]} {
        set text [exec cat ${::tile_views}_$name.lib]
        set times {}
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
            if {![regexp $pattern $text -> time]} {
                error "tile insertion: no table at $table and no $side clock tree path in the view"
            }
            lappend times $time
        }
        return $times
    }
    if {![dict exists $::insertion_tables $name]} {
        set rows {}
        foreach line [split [exec cat $table] "\n"] {
            if {[string match #* $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]} {
                error "tile insertion: unparsed line in $table: $line"
            }
            lappend rows $line
        }
        dict set ::insertion_tables $name $rows
    }
    # linear between the rows, held at the ends
    set rows [dict get $::insertion_tables $name]
    set below [lindex $rows 0]
    if {$transition <= [lindex $below 0]} {
        return [lrange $below 1 2]
    }
    foreach row [lrange $rows 1 end] {
        if {$transition <= [lindex $row 0]} {
            set share [expr {($transition - [lindex $below 0]) / ([lindex $row 0] - [lindex $below 0])}]
            return [list [expr {[lindex $below 1] + $share * ([lindex $row 1] - [lindex $below 1])}] \
                [expr {[lindex $below 2] + $share * ([lindex $row 2] - [lindex $below 2])}]]
        }
        set below $row
    }
    return [lrange $below 1 2]
}
set insertion_tables [dict create]

# the late edge at a tile's clock pin, at the slow corner
proc pin_transition {pin} {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
        return 0.0
    }
    return $slew
}

# compute clock arrivals at each corner: the top's registers, the srams and the tile registers, the last as the arrival
# at the tile pin plus the tile's own insertion, so that the spread of the late arrivals is the flat skew of the domain
proc pin_arrival {pin corner side} {
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {$key eq [list cclk $corner rise]} {
            lappend times [sta::time_sta_ui $time]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# the sinks of the compute domain as the flat skew counts them: the registers on cclk, and every clock pin of the
# SRAMs, whose BIST clocks have no timing check of their own and so are no register clock pins to the timer; on the
# routed top of run top_rebuild2 a BIST clock pin, left on its leaf when the eco trimmed the SRAM's other clock pins,
# was the domain's earliest sink (3.796 ns at the slow corner against 3.870 ns at its neighbours)
proc domain_sinks {} {
    set sinks {}
    set seen [dict create]
    foreach pin [all_registers -clock cclk -clock_pins] {
        lappend sinks $pin
        dict set seen [get_full_name $pin] 1
    }
    set clock_pins {}
    foreach port [get_lib_pins */$::sram_master/*] {
        if {[get_property $port is_clock]} {
            lappend clock_pins [get_name $port]
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    foreach cell [get_cells -filter "ref_name == $::sram_master" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in $clock_pins && ![dict exists $seen [get_full_name $pin]]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc report_clock_latencies {name} {
    sta::worst_slack_cmd max
    set report [open $::reports/$name.latency w]
    foreach corner $::repair_corners {
        set groups {registers {} srams {} tiles {}}
        set inside {}
        foreach pin [domain_sinks] {
            set cell [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            set group [expr {[$cell getName] eq $::tile_master ? "tiles" : ([$cell isBlock] ? "srams" : "registers")}]
            set early [pin_arrival $pin $corner min]
            set late [pin_arrival $pin $corner max]
            if {$early eq ""} continue
            if {$group eq "tiles"} {
                lassign [tile_insertion $corner [pin_transition $pin]] inside_min inside_max
                lappend inside $inside_min $inside_max
                dict lappend groups $group [list [expr {$early + $inside_min}] [expr {$late + $inside_min}]]
                dict lappend groups $group [list [expr {$early + $inside_max}] [expr {$late + $inside_max}]]
            } else {
                dict lappend groups $group [list $early $late]
            }
        }
        set all {}
        dict for {group times} $groups {
            if {![llength $times]} continue
            lappend all {*}$times
            set late [lmap t $times {lindex $t 1}]
            set line [format "%s cclk %s: %d pins, late arrival %.3f to %.3f ns" $corner $group [llength $times] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
            puts $report $line
            puts $line
        }
        set early [lmap t $all {lindex $t 0}]
        set late [lmap t $all {lindex $t 1}]
        set line [format "%s cclk flat skew %.3f ns late, %.3f ns early, tile insertion %.3f to %.3f ns" $corner \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
            [expr {[llength $inside] ? [tcl::mathfunc::min {*}$inside] : 0.0}] \
            [expr {[llength $inside] ? [tcl::mathfunc::max {*}$inside] : 0.0}]]
        puts $report $line
        puts $line
    }
    close $report
}

# tile window
# every tile's registers are balanced into one window, from its start s to s plus the tile's own spread at the edge
# that the top holds at the tile pins; s centres the window on the top's registers and SRAM clock pins while their
# span is within the tile's spread, and otherwise ends it at the top's latest sink, so that only the early top sinks
# lie outside it, where a buffer can bring them in
proc tile_spread {corner} {
    lassign [tile_insertion $corner $::tile_pin_transition] inside_min inside_max
    return [expr {$inside_max - $inside_min}]
}

proc window_start {corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [domain_sinks] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master} continue
        set late [pin_arrival $pin $corner max]
        if {$late ne ""} {
            lappend times $late
        }
    }
    if {![llength $times]} {
        error "tile window: no compute sink of the top has an arrival"
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set spread [tile_spread $corner]
    return [list [expr {max($last - $spread, ($first + $last - $spread) / 2)}] $first $last $spread]
}

# tile pins
# each tile pin has a buffer of its own, sized for the pin's edge, and trim buffers ahead of it. Whole buffers go in or
# come out ahead of the driver, and then the trim buffers next to it are sized, which moves the pin in steps of 10 to
# 80 ps and leaves its edge alone. The buffers stand at the driver, so that their new nets are short and their delays,
# judged on pin loads until the next extraction, hold once routed
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
            incr loads
        }
    }
    return $loads
}

proc tile_clock_pins {} {
    set pins {}
    foreach cell [lsort [lmap cell [get_cells -filter "ref_name == $::tile_master" *] {get_full_name $cell}]] {
        lappend pins [get_pins $cell/clk]
    }
    return $pins
}

proc refresh_timing {} {
    if {$::tile_estimates} {
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
}

# the tile's earliest register against the window start, at the slow corner
proc tile_offset {pin start} {
    set transition [pin_transition $pin]
    lassign [tile_insertion slow $transition] inside_min
    return [list [expr {[pin_arrival $pin slow max] + $inside_min - $start}] $transition]
}

# the buffer ahead of the pin's driver where that buffer drives the driver alone and is a trim buffer
proc tile_trim_ahead {driver} {
    set net [[$driver findITerm A] getNet]
    set ahead [clock_driver $net]
    if {$ahead eq "" || [input_loads $net] != 1 || ![regexp $::tile_trim_names [$ahead getName]]} {
        return ""
    }
    return $ahead
}

proc tile_insert {iterm master name} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [clock_driver [$iterm getNet]]
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
        error "tile pins: no $master ahead of [get_full_name $pin] after the insertion"
    }
    [$iterm getNet] setSigType CLOCK
    incr ::tile_trim_count
    lappend ::tile_edits [list insert [$buffer getName] $master [get_full_name $pin]]
    return $buffer
}

# a resized buffer that the tree stage held in place has to move clear of its neighbours
proc tile_resize {inst master} {
    if {[[$inst getMaster] getName] eq $master} return
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
    lappend ::tile_edits [list size [$inst getName] $master]
}

proc tile_bypass {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in
    }
    lappend ::tile_edits [list remove [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# each size in turn on the timer; the cell goes back to its own size, and the size that scores least is returned
proc tile_best_size {inst masters score} {
    set own [$inst getMaster]
    set best ""
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        refresh_timing
        set value [{*}$score]
        if {$best eq "" || $value < $best_value - 1e-6} {
            set best $master
            set best_value $value
        }
    }
    $inst swapMaster $own
    refresh_timing
    return $best
}

# edits: a list of insert, remove and size; insert and remove may be kept from it
proc balance_tile_pin {pin start {edits {insert remove size}}} {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "tile pins: $name is not driven by a buffer"
    }

    # own driver
    if {[input_loads [$iterm getNet]] != 1 && "insert" in $edits} {
        set driver [tile_insert $iterm [lindex $::tile_pin_drivers end] ${::tile_trim_prefix}_drive_$::tile_trim_count]
        refresh_timing
    }
    # placement estimates take the wire to the pin straight and give edges of about 0.05 ns, so on them the driver is
    # the strongest, and the eco sizes it on the routed wire
    if {$::tile_estimates} {
        tile_resize $driver [lindex $::tile_pin_drivers end]
        refresh_timing
    } elseif {[input_loads [$iterm getNet]] == 1} {
        tile_resize $driver [tile_best_size $driver $::tile_pin_drivers \
            [list apply {{pin} {expr {abs([pin_transition $pin] - $::tile_pin_transition)}}} $pin]]
        refresh_timing
    }

    # whole buffers
    lassign [tile_offset $pin $start] offset
    set step $::tile_trim_delay
    for {set count 0} {$count < 6} {incr count} {
        set ahead [tile_trim_ahead $driver]
        if {$offset < -$step / 2 && "insert" in $edits} {
            tile_insert [$driver findITerm A] $::tile_trim_buffer ${::tile_trim_prefix}_trim_$::tile_trim_count
        } elseif {$ahead ne "" && "remove" in $edits && [tile_trim_ahead $ahead] ne ""
                && $offset > ([pin_arrival [get_pins [$ahead getName]/X] slow max]
                    - [pin_arrival [get_pins [$ahead getName]/A] slow max]) / 2} {
            tile_bypass $ahead
        } else {
            break
        }
        refresh_timing
        lassign [tile_offset $pin $start] now
        if {abs($now - $offset) > 0.02} {
            set step [expr {abs($now - $offset)}]
        }
        set offset $now
    }

    # sizes of the buffer ahead of the driver, then of the one ahead of that where the first falls short; the second
    # is sized only where its input clocks it alone, so that its input load moves no other sink
    set ahead [tile_trim_ahead $driver]
    set trim $driver
    for {set depth 0} {$depth < 2 && "size" in $edits} {incr depth} {
        set trim [tile_trim_ahead $trim]
        lassign [tile_offset $pin $start] offset
        if {$trim eq "" || abs($offset) <= $::tile_trim_step / 2} break
        if {$depth && [input_loads [[$trim findITerm A] getNet]] != 1} break
        tile_resize $trim [tile_best_size $trim $::tile_trim_sizes \
            [list apply {{pin start} {expr {abs([lindex [tile_offset $pin $start] 0])}}} $pin $start]]
        refresh_timing
    }
    lassign [tile_offset $pin $start] offset transition
    set edge [format "edge %.3f ns" $transition]
    if {!$::tile_estimates && abs($transition - $::tile_pin_transition) > $::tile_pin_transition_margin} {
        append edge " outside its range"
    }
    set trims [expr {$ahead eq "" ? "no trim buffer ahead" : "ahead [$ahead getName] ([[$ahead getMaster] getName])"}]
    puts [format "tile pins: %s %+.3f ns from the window start, %s, driver %s (%s), %s" $name $offset $edge \
        [$driver getName] [[$driver getMaster] getName] $trims]
    return [list $offset $transition]
}

proc balance_tile_pins {{edits {insert remove size}}} {
    lassign [window_start slow] start first last spread
    puts [format "tile pins: window from %.3f to %.3f ns, the top's sinks from %.3f to %.3f ns" $start \
        [expr {$start + $spread}] $first $last]
    set offsets {}
    foreach pin [tile_clock_pins] {
        lappend offsets [lindex [balance_tile_pin $pin $start $edits] 0]
    }

    # a tile that neither sizes nor removals bring into the window stays late, and the others then go between the
    # top's earliest sink and its start
    set late [tcl::mathfunc::max {*}$offsets]
    if {$late > $::tile_trim_step / 2} {
        set latest [expr {$start + $late}]
        set start [expr {max($start, (min($first, $latest) + $latest) / 2)}]
        puts [format "tile pins: a tile starts %.3f ns late, so the others start at %.3f ns" $late $start]
        set offsets {}
        foreach pin [tile_clock_pins] {
            lappend offsets [lindex [balance_tile_pin $pin $start $edits] 0]
        }
    }

    # the domain's spread of late arrivals, the tiles' registers by the table
    sta::worst_slack_cmd max
    set times {}
    foreach pin [domain_sinks] {
        set late [pin_arrival $pin slow max]
        if {$late eq ""} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master} {
            lassign [tile_insertion slow [pin_transition $pin]] inside_min inside_max
            lappend times [expr {$late + $inside_min}] [expr {$late + $inside_max}]
        } else {
            lappend times $late
        }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "tile pins: flat skew %.3f ns at the slow corner (%.3f to %.3f ns)" [expr {$latest - $earliest}] \
        $earliest $latest]
    return $offsets
}
set tile_estimates 0
set tile_trim_prefix tile
set tile_trim_count 0
set tile_edits {}
