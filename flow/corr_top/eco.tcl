source flow/common.tcl
source flow/fill.tcl
source flow/corr_top/route_round.tcl
source flow/corr_top/corners.tcl

# each repair round runs in a session of its own, from the database and extraction that the session before it wrote at
# the start of that round (ECO_RESUME gives the round): two replays of the take-back and repair rounds in one session
# gave different router inputs in 2 of 8 runs, with the same repairs but five nets whose wires the incremental global
# route inside repair_timing had taken in one run and not in the other, while the repair round alone in a fresh
# session repeated byte for byte in every replay
source flow/eco_common.tcl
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

proc figures {} {
    set found [dict create]
    foreach corner $::repair_corners {
        dict set found setup_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]]
        dict set found hold_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    lassign [trim_sites] latest sites
    dict set found skew [format %.3f [expr {$latest - [tcl::mathfunc::min {*}[lmap {key times} $sites {lindex $times 0}]]}]]
    dict set found slew [sta::max_slew_violation_count]
    dict set found capacitance [sta::max_capacitance_violation_count]
    # no fanout count: on this netlist it crashes the timer (signal 11 in CheckFanouts), and the sign-off electrical
    # check covers fanout
    return $found
}

proc clean {found} {
    dict for {name value} $found {
        if {$name eq "skew"} {
            if {$value > $::skew_limit} {
                return 0
            }
        } elseif {[string match setup_* $name] || [string match hold_* $name] ? $value < 0 : $value > 0} {
            return 0
        }
    }
    return 1
}

# the repair round's sizing reached +0.041 ns at the slow corner on run top_rebuild3, and its hold buffers and
# reroute took that to -0.024 ns, so setup is repaired with a margin, which also keeps the 0.1 ns that the
# specification's margin asks for after the hold buffers
set eco_setup_margin 0.18

# the compute domain's skew across the hierarchy is held to 0.6 ns; the clocks are edited while it is over 0.45 ns,
# since the edits are judged on pin loads until the next round's extraction, and the clock edits end two rounds before
# the last, which leaves a round for the tile take-back and one for the repairs
set skew_limit 0.6
set skew_window 0.45

# clock repair
# the tree builder hung the sixteen buffers of one fabric-tree level on one root (fanout 16 against the kit's 8),
# seven registers of strip 0 straight on a first-level buffer across 1.5 mm (the domain's earliest sinks, 305 ps of
# clock slew), and the group trim put its small buffer in front of groups of up to eight registers (up to 259 ps);
# such nets are split behind new buffers, and the small trim buffers that drive several pins take the next size
proc clock_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

proc split_clock_net {net groups master} {
    set sta_net [get_nets [$net getName]]
    foreach group $groups {
        set x 0
        set y 0
        set pins {}
        foreach iterm $group {
            lassign [$iterm getAvgXY] - px py
            incr x $px
            incr y $py
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set count [llength $group]
        insert_buffer -buffer_cell $master -net $sta_net -load_pins $pins -buffer_name clkbuf_eco_split \
            -net_name clknet_eco_split -location [list [ord::dbu_to_microns [expr {$x / $count}]] \
            [ord::dbu_to_microns [expr {$y / $count}]]]
        [[lindex $group 0] getNet] setSigType CLOCK
    }
}

proc clock_repair {limit span} {
    set split 0
    set spread 0
    set resized 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
        }}} [clock_loads $net]]
        set count [llength $loads]

        # fanout
        if {$count > $limit} {
            set groups [expr {($count + $limit - 1) / $limit}]
            set size [expr {($count + $groups - 1) / $groups}]
            set members {}
            for {set group 0} {$group < $groups} {incr group} {
                lappend members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            }
            split_clock_net $net $members [[$driver getMaster] getName]
            incr split
            continue
        }

        # spread of a net of registers alone
        set registers 1
        foreach iterm $loads {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
                set registers 0
            }
        }
        if {$registers && $count > 1} {
            set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
            set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
            set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                - [tcl::mathfunc::min {*}$ys]}]
            if {$extent > $span} {
                set groups {}
                set members {}
                foreach iterm $loads {
                    lassign [$iterm getAvgXY] - x y
                    if {[llength $members] && $x - $left + max($y, $top) - min($y, $bottom) > $span / 4} {
                        lappend groups $members
                        set members {}
                    }
                    if {![llength $members]} {
                        lassign [list $x $y $y] left top bottom
                    }
                    lappend members $iterm
                    set top [expr {max($top, $y)}]
                    set bottom [expr {min($bottom, $y)}]
                }
                lappend groups $members
                split_clock_net $net $groups [lindex $::cts_buffers 1]
                incr spread
                continue
            }
        }

        # a tile clock pin
        # its driver is sized for the pin's edge by the tile balance after the trim, on the same parasitics
        set tile_pin 0
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
                set tile_pin 1
            }
        }
        if {$tile_pin} continue

        # small trim buffers on several pins
        if {$count > 1 && [[$driver getMaster] getName] eq $::trim_buffer && [string match clkbuf_trim_* [$driver getName]]} {
            # the tree's buffers are held in place, and a larger one has to move clear of its neighbours
            $driver swapMaster [[ord::get_db] findMaster [lindex $::cts_buffers 1]]
            $driver setPlacementStatus PLACED
            incr resized
        }
    }
    puts "clock repair: $split nets split for fanout, $spread for their spread, $resized trim buffers resized"
    return [list $split $spread $resized]
}

# skew trim
# the tree was balanced on placement estimates, and on the routed parasitics of run top_final2 the domain's sinks spread
# 0.85 ns at the slow corner against a limit of 0.6 ns; a buffer can only delay, so each leaf whose earliest sink lies
# before the tile window gets one in front of its sinks, and gives it back if that takes its latest sink past the
# window's end. The tile pins are balanced into the window afterwards. The new nets have no parasitics until the
# round's route, so each step is judged on pin loads alone, and the next round's extraction shows what it came to
set trim_count [expr {[info exists ::env(ECO_TRIM_COUNT)] ? $::env(ECO_TRIM_COUNT) : 0}]
set tile_trim_prefix eco_tile
proc trim_sites {} {
    sta::worst_slack_cmd max
    set sites [dict create]
    set latest 0
    foreach pin [domain_sinks] {
        set late [pin_arrival $pin slow max]
        if {$late eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
            lassign [tile_insertion slow [pin_transition $pin]] inside_min inside_max
            set key [list tile [get_full_name $pin]]
            set first [expr {$late + $inside_min}]
            set last [expr {$late + $inside_max}]
        } else {
            set key [list leaf [get_full_name [get_nets -of_objects $pin]]]
            set first $late
            set last $late
        }
        set latest [expr {max($latest, $last)}]
        if {[dict exists $sites $key]} {
            lassign [dict get $sites $key] early late_now pins
            dict set sites $key [list [expr {min($early, $first)}] [expr {max($late_now, $last)}] [lappend pins $pin]]
        } else {
            dict set sites $key [list $first $last [list $pin]]
        }
    }
    # a site keeps its key when its pins move to a trim buffer's net: the kind and the names of its pins
    set named [dict create]
    dict for {key times} $sites {
        dict set named [list [lindex $key 0] [lsort [lmap pin [lindex $times 2] {get_full_name $pin}]]] $times
    }
    return [list $latest $named]
}

proc skew_trim {} {
    lassign [window_start slow] start - - spread
    set reference [expr {$start + $spread}]
    lassign [trim_sites] - sites
    set done {}
    set trims {}
    for {set pass 0} {$pass < 4} {incr pass} {
        set inserted {}
        dict for {key times} $sites {
            lassign $times first last pins
            lassign $key kind name
            if {$kind eq "tile" || $first >= $start || [dict exists $done $key]} continue
            set master [lindex $::cts_buffers 1]
            set x 0
            set y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
                incr x $px
                incr y $py
            }
            set count [llength $pins]
            set name eco_trim_$::trim_count
            incr ::trim_count
            insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
                -buffer_name $name -net_name ${name}_clk
            # insert_buffer appends a number to the names that it is given, so the buffer is found as the driver
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq "" || ![string match ${name}* [$buffer getName]]} {
                error "skew trim: insert_buffer made no $name"
            }
            set name [$buffer getName]
            $net setSigType CLOCK
            lappend trims $name
            dict set inserted $key $name
        }
        if {![dict size $inserted]} break
        lassign [trim_sites] - sites
        set undone 0
        dict for {key name} $inserted {
            if {[lindex [dict get $sites $key] 1] > $reference} {
                set inst [get_cells -quiet $name]
                if {[llength $inst] != 1} {
                    error "skew trim: no single buffer $name to take back"
                }
                remove_buffers $inst
                set trims [lsearch -all -inline -not -exact $trims $name]
                dict set done $key 1
                incr undone
            }
        }
        lassign [trim_sites] latest sites
        set earliest [tcl::mathfunc::min {*}[lmap {key times} $sites {lindex $times 0}]]
        puts [format "skew trim pass %d: %d buffers, %d taken back, spread %.3f ns (%.3f to %.3f ns)" $pass \
            [dict size $inserted] $undone [expr {$latest - $earliest}] $earliest $latest]
    }
    return [llength $trims]
}

# tile take-back
# the trim judges its buffers on pin loads, and once they were routed the tiles' latest registers came out up to 0.17 ns
# later than reckoned: on run top_rebuild8 the latest register of tile lsb2 was clocked at 4.775 ns and the domain's
# earliest sink at 4.153 ns (0.622 ns against 0.6 ns), while lsb2's pin stood behind a chain of seven trim buffers. A
# tile's registers spread 0.37 ns behind its pin, and every path across a tile edge had over 1.9 ns of setup slack and
# 0.25 ns of hold slack at its corner, so a tile pin may move by a buffer's delay. On the extracted parasitics of the
# last edit round every tile pin is balanced into the window once more, where a late pin also gives back trim buffers
# ahead of its driver; a buffer goes by joining its loads to its input net, so only the joined and resized nets are
# routed again, and every other clock net keeps its wires
proc tile_take_back {} {
    set before [llength $::tile_edits]
    balance_tile_pins {insert remove size}
    return [expr {[llength $::tile_edits] - $before}]
}

# slew and capacitance
# on the routed top of run top_rebuild2, 21 SRAM read-data pins drove up to 87.75 fF against their limit of 64 fF, a
# placement buffer (buf_1) 371 fF against 300 fF, and a gate an edge of 2.83 ns against 2.51 ns: the route stage had
# repaired them on global-route parasitics, and the detailed route made these nets longer. A standard cell driver
# takes the next size, which keeps its net and so its parasitics; an SRAM output, or a gate without a larger size, gets
# a buffer at the pin, whose new nets are extracted in the next round before anything is judged on them
# an SRAM output also gets its buffer when its net comes within the margin of the pin's limit: on run top_rebuild3 the
# hold buffers of the repair round took a read-data net from under the limit to 70 fF against 64 fF, after the last
# round that buffers; the route stage repairs with the same margin
set electrical_margin 20
proc block_output_limit {} {
    set limits [lsort -unique [regexp -all -inline {max_capacitance\s*:\s*[0-9.]+} \
        [exec cat $::sram_dir/lib/${::sram_master}_[dict get $::sram_views slow].lib]]]
    if {[llength $limits] != 1} {
        error "electrical repair: [llength $limits] output capacitance limits in the SRAM's slow view, expected one"
    }
    return [expr {[lindex [split [lindex $limits 0] :] 1] * 1e-12}]
}

proc electrical_violators {} {
    set drivers [dict create]
    set limit [expr {[block_output_limit] * (1.0 - $::electrical_margin / 100.0)}]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] > $limit} {
                dict set drivers $iterm $net
            }
        }
    }
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    foreach {- name} [regexp -all -inline -line {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "electrical repair: violation at $name, which is no instance pin"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "electrical repair: no driver on [$net getName]"
        }
        dict set drivers $driver $net
    }
    return $drivers
}

proc electrical_edits {buffer_blocks} {
    set resized 0
    set buffered 0
    set left 0
    dict for {driver net} [electrical_violators] {
        set inst [$driver getInst]
        set master [$inst getMaster]
        # the next drive strength of the same function
        set larger ""
        if {![$master isBlock] && [regexp {^(.*_)([0-9]+)$} [$master getName] -> family size]} {
            foreach next {2 4 8 16} {
                set candidate [[ord::get_db] findMaster $family$next]
                if {$next > $size && $candidate ne "NULL" && [$candidate getName] ni $::dont_use_cells} {
                    set larger $candidate
                    break
                }
            }
        }
        if {$larger ne ""} {
            $inst swapMaster $larger
            $inst setPlacementStatus PLACED
            incr resized
            continue
        }
        # an SRAM output, or a gate without a larger size, gets a buffer at its pin
        if {!$buffer_blocks} {
            incr left
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        lassign [$driver getAvgXY] - x y
        insert_buffer -buffer_cell $::electrical_buffer -net [get_nets [$net getName]] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_drive \
            -net_name eco_drive_net
        incr buffered
    }
    puts "electrical repair: $resized drivers resized, $buffered outputs buffered, $left left"
    return [list $resized $buffered $left]
}

# antennas on the routed block
# repair_antennas on a block with unrouted nets draws wires from their global routes and leaves them in the database,
# where the router keeps them and stops on their pin stubs (DRT-1231); so diodes go in only once every net is routed
proc antenna_rounds {} {
    for {set pass 0} {$pass < 3} {incr pass} {
        set count [check_antennas]
        puts "eco antennas, pass $pass: $count nets"
        if {$count == 0} {
            return
        }
        # the round's global route ends with a little congestion, which the repair's own global route must allow too,
        # or the detailed router refuses its guides (DRT-0352)
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin -allow_congestion
        route_round
    }
    puts "eco antennas: [check_antennas] nets left after $pass passes"
}

# the rest of the eco in a session of its own, which starts from the files that this session wrote; the child gets
# only its own variable, since one inherited from an antenna session sent the child back to that session's start
proc continue_in_session {variable round what} {
    puts $::summary "  $what in a session of its own"
    close $::summary
    set log $::build/logs/final_eco_round_${round}[dict get {ECO_RESUME {} ECO_ANTENNA _antennas} $variable].log
    puts "eco round $round: $what in a session of its own, see $log"
    if {[catch {exec env -u ECO_ANTENNA -u ECO_RESUME $variable=$round ECO_TAKEN_BACK=$::taken_back ECO_TRIM_COUNT=$::trim_count \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/corr_top/eco.tcl >$log 2>@1} message]} {
        error "eco round $round failed, see $log: $message"
    }
    exit
}

proc refill {} {
    clear_padding
    filler_placement $::fill_cells
    set_padding
    global_connect
}

# a full detailed route of the round's changes still had 16 markers after the route stage's 12 iterations on the
# database of run top_final2, so the round gets more
set eco_route_iterations 20
set route_args [list -output_drc $reports/final_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1]
set summary [open $reports/final_eco.txt [expr {$first_round ? "a" : "w"}]]
set taken_back [expr {[info exists ::env(ECO_TAKEN_BACK)] ? $::env(ECO_TAKEN_BACK) : 0}]

# the antenna passes of the round before, in a session of their own as the repair is, since inside the repair's
# session they moved the skew by 0.048 ns on release 1.2
# the next round then starts in a session of its own too: on run top_rebuild11 the round that followed the passes in
# their session stopped with a segmentation fault in the detailed router's pin access (FlexPA::genPatternsGC)
if {[info exists ::env(ECO_ANTENNA)]} {
    antenna_rounds
    refill
    extract_copy round_$first_round
    continue_in_session ECO_RESUME $first_round "round after the antenna passes"
}

for {set round $first_round} {1} {incr round} {
    if {$round == $first_round && [info exists ::env(ECO_RESUME)]} {
        read_routed_parasitics $eco/round_$round.spef $repair_corners
    } else {
        extract_copy round_$round
    }

    # port budgets follow the clock arrival, so the constraints are read once the first parasitics are in
    if {$round == $first_round} {
        set ::clock_tree_built 1
        read_constraints $sdc_func
        foreach port $unset_case_ports {
            unset_case_analysis [get_ports $port]
        }
    }
    set found [figures]
    puts $summary "round $round[expr {[info exists ::env(ECO_RESUME)] && $round == $first_round ? { again} : {}}]: $found"
    puts "eco round $round: $found"
    # a round within the limits still gets the tile take-back while the skew is over its window, since each edit
    # round's full reroute moved the tile pins by up to 0.12 ns from what the round had judged
    if {[clean $found] && ($taken_back || [dict get $found skew] <= $skew_window || $round >= $eco_rounds - 1)} {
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
    # a net that an edit makes has no parasitics until it is routed and extracted (EST-0027), and a repair judged with
    # such nets sees no wire on them, so the clock edits and the repairs never share a round: the clocks are edited
    # while the skew is over its window, and the repairs wait for the extraction of the last edit's route; the trim
    # judges its buffers on pin loads and fell 0.07 ns short of its window in the first round of the rebuilt top
    set edits 0
    set taken 0
    set electrical [dict size [electrical_violators]]
    if {([dict get $found skew] > $skew_window || $electrical) && $round < $eco_rounds - 2} {
        set span [ord::microns_to_dbu [expr {15 * $cts_cluster_diameter}]]
        set repaired [clock_repair $cts_cluster_size $span]
        set trimmed [skew_trim]
        set tile_edits_before [llength $tile_edits]
        balance_tile_pins {insert remove size}
        set balanced [expr {[llength $tile_edits] - $tile_edits_before}]
        set driven [electrical_edits 1]
        puts $summary "  clock repair (fanout, spread, resized): $repaired"
        puts $summary "  skew trim: $trimmed buffers"
        puts $summary "  tile pins: $balanced edits"
        puts $summary "  electrical repair (resized, buffered, left): $driven"
        set edits [expr {[tcl::mathop::+ {*}$repaired] + $trimmed + $balanced + [lindex $driven 0] + [lindex $driven 1]}]
    } elseif {!$taken_back && $round < $eco_rounds - 1} {
        # the take-back has a round of its own, between the last edit round and the repair round
        set taken [tile_take_back]
        set taken_back 1
        puts $summary "  tile take-back: $taken edits"
    }

    # repair_design split fanouts behind sg13g2_buf_1 cells, and with those kept from it behind delay cells, which
    # then drove up to 0.71 pF across the die (setup -6.126 and -6.503 ns after the route), since its new nets had no
    # wire; setup is therefore repaired by sizing alone, on nets whose extracted parasitics stay valid
    if {!$edits && !$taken && $round != $first_round} {
        # the repair goes to a session of its own, which starts this round again from its saved database and extraction
        continue_in_session ECO_RESUME $round repair
    }
    if {!$edits && !$taken} {
        puts $summary "  electrical repair by sizing (resized, buffered, left): [electrical_edits 0]"
        repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
        repair_timing -hold -hold_margin $hold_margin
        puts $summary "  setup and hold repaired"
    }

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
    # padding only spreads new buffers where there is room; beside locked cells a trim buffer may stand without it
    clear_padding
    check_placement -verbose
    set_padding

    set nets [touched_nets $before]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $nets] nets rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/final_eco_congestion.rpt

    # with only the touched nets rerouted, the detailed router was left with about 780 markers after eight iterations
    # on the database of run top_final2, while a detailed route from scratch ends clean in the route stage; so after
    # the clock and electrical edits every net loses its wires and is routed again along its guides. The repair round
    # sizes cells and adds hold buffers only, and there a reroute of every net, clock nets included, moved the slow
    # corner's setup slack by -0.065, -0.164 and -0.335 ns after the repair (runs top_rebuild3 to top_rebuild5);
    # rerouting only its touched nets ended with no marker in 144 s and moved it by -0.028 ns on the database of run
    # top_rebuild4 (run top_rebuild6), so the repair round keeps every other wire
    set cleared 0
    if {$edits} {
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "eco round $round: wires of $cleared nets cleared"
    set start [clock seconds]
    route_round
    puts "eco round $round: detailed route took [expr {[clock seconds] - $start}] s"
    write_db $eco/round_${round}_routed.odb
    if {[check_antennas]} {
        continue_in_session ECO_ANTENNA $round "antenna passes"
    }
    refill
}
close $summary

if {![design_is_routed]} {
    error "unrouted nets remain"
}
clear_padding
check_placement -verbose
check_supplies
check_antennas -report_file $reports/final_antennas.rpt

# the fill that the last round's extraction saw, with the front-end fill that goes into the stream alone
read_fill $eco/round_$round.fill fill
file copy -force $eco/round_${round}_activ.gds $build/7_eco_activ.gds

# the database and the def go out before any extraction in this session
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells $fill_cells $build/7_eco.v
file copy -force $eco/round_$round.spef $build/7_eco.spef
report_design_area
