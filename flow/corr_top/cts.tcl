source flow/common.tcl
source flow/corr_top/corners.tcl

load_corners 4_place $repair_corners
read_constraints $sdc_func
foreach port $unset_case_ports {
    unset_case_analysis [get_ports $port]
}

source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells
set_padding
set block [ord::get_db_block]

# srams off the tree
# the tree builder puts srams and tiles on one macro tree, which reaches the srams well before the registers beside them
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

proc plain {name} {
    return [string map {\\ {} . _ [ _ ] _} $name]
}

# strips
# the sram rows block Metal1 to Metal4, so the first routes took clock nets that crossed a row round it through a
# gap, at up to six times their placed length and 1.5 ns late; each half of the engine strip gets trees of its own,
# fed from the end of the spine where its clock port is, and a clock gate whose registers lie in both halves gets a
# copy in each
set strip_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMax}]]
set strip_top [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMin}]]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]

proc strip_at {y} {
    return [expr {$y < $::strip_middle ? 0 : 1}]
}

proc strip_of {iterm} {
    lassign [$iterm getAvgXY] - x y
    return [strip_at $y]
}

proc move_sinks {sinks net} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] - sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $sink disconnect
        $sink connect $net
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc sinks_by_strip {net} {
    set found {}
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
            dict lappend found [strip_of $sink] $sink
        }
    }
    return $found
}

set gate_copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne [lindex $clock_gate 0]} continue
    set strips [sinks_by_strip [[$gate findITerm GCLK] getNet]]
    if {[dict size $strips] < 2} continue
    set home [lindex [lsort -integer -decreasing -index 1 [lmap {strip sinks} $strips {
        list $strip [llength $sinks]
    }]] 0 0]
    dict for {strip sinks} $strips {
        if {$strip == $home} {
            $gate setLocation {*}[move_sinks $sinks [[$gate findITerm GCLK] getNet]]
            continue
        }
        set name [plain [$gate getName]]_strip$strip
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        $copy setLocation {*}[move_sinks $sinks $net]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
puts "strips: $gate_copies clock gate copies"

set core [$block getCoreArea]
set spine_ends [dict create cclk [expr {([$core xMin] + [tcl::mathfunc::min {*}[lmap sram $srams {
    [$sram getBBox] xMin}]]) / 2}] fclk [expr {([$core xMax] + [tcl::mathfunc::max {*}[lmap sram $srams {
    [$sram getBBox] xMax}]]) / 2}]]
proc sink_kind {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq [lindex $::clock_gate 0]} {
        return gates
    }
    if {$master eq $::tile_master} {
        return tiles
    }
    return strip
}

set tree_nets {}
set strip_roots {}
dict for {port x} $spine_ends {
    set root [[$block findBTerm $port] getNet]
    dict for {strip sinks} [sinks_by_strip $root] {
        set kinds {}
        foreach sink $sinks {
            dict lappend kinds [sink_kind $sink] $sink
        }
        dict for {kind group} $kinds {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkbuf_${kind}${strip}_$port]
            set net [odb::dbNet_create $block ${port}_$kind$strip]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            lassign [move_sinks $group $net] - y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend tree_nets [$net getName]
            if {$port eq "cclk"} {
                dict set strip_roots [list $strip $kind] [list [$buffer findITerm A]]
            }
        }
    }
}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq [lindex $clock_gate 0]} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
puts "strips: [llength $tree_nets] clock nets get trees"
global_connect
detailed_placement

# tree
# the tiles stay on the macro tree, whose latency balancing delays the register tree by the tile's insertion from its views
set start [clock seconds]
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load {*}$cts_extra_options
puts "clock tree took [expr {[clock seconds] - $start}] s"

# strips again
# the tree builder moves each root buffer to its tree's centre, and a branch buffer that falls on an sram row is
# legalized beyond it; roots and the port's repeaters go back to the spine ends, and every tree buffer outside the
# strip into the strip beside the registers below it
proc strip_below {inst} {
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {[string match sg13g2_buf_* [$master getName]]} {
                    lappend next [[[$sink getInst] findITerm X] getNet]
                } else {
                    return [strip_of $sink]
                }
            }
        }
        set nets $next
    }
    return ""
}

set sram_left [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] xMin}]]
set sram_right [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] xMax}]]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_roots 0
set moved_branches 0
dict for {port x} $spine_ends {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] - y
            $inst setLocation $x $y
            incr moved_roots
            if {![regexp {^clkbuf_(strip|gates|tiles)\d+_} [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [regexp {^clkbuf_(strip|gates|tiles)\d+_} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $sram_left || $x > $sram_right} continue
    set strip [strip_below $inst]
    if {$strip eq "" || ($y > $strip_bottom && $y < $strip_top)} continue
    # the nearest row of the strip, just clear of the sram row on the registers' side
    if {$strip} {
        set y [expr {$strip_top - 2 * $row_height_dbu}]
    } else {
        set y [expr {$strip_bottom + $row_height_dbu}]
    }
    $inst setLocation $x $y
    incr moved_branches
}
puts "strips: $moved_roots root buffers back at the spine ends, $moved_branches tree buffers back in their strips"
repair_clock_nets
global_connect
detailed_placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# true where the net is reached from the compute clock port through buffers alone
proc ungated {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "cclk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# srams on the register tree
# each sram's four clock pins get a buffer of their own beside them, fed from the net above the nearest ungated leaf
# buffer, so that they arrive a little ahead of the registers that write and read them and the tail trim lines them up
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}
foreach sram $srams {
    set x 0
    set y 0
    foreach pin $sram_clock_pins {
        lassign [[$sram findITerm $pin] getAvgXY] - px py
        incr x [expr {$px / 4}]
        incr y [expr {$py / 4}]
    }
    set best ""
    set distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set best $leaf
            set distance $d
        }
    }
    set tap [[$best findITerm A] getNet]
    set parent [driver_of $tap]
    if {$parent ne "" && [string match sg13g2_buf_* [[$parent getMaster] getName]]} {
        set above [[$parent findITerm A] getNet]
        if {[llength [$above getITerms]] <= $cts_cluster_size} {
            set tap $above
        }
    }
    set name [plain [$sram getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s on %s, %.0f um from its leaf" $name [$tap getName] [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints $sdc_func
foreach port $unset_case_ports {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
report_clock_latencies 5_cts_tree

# pins in the order of their names: a trim buffer goes at the first pin of its site, and the handles' own order
# follows their addresses, which differ from run to run
proc by_name {iterms} {
    set named [lmap iterm $iterms {list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm}]
    return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

# group trim
# the tree balances the sinks under each clock gate, but not the gates against each other or against the register
# tree, so every group below its latest is delayed by buffers ahead of its root pin
# a group is a tile, the registers below one clock gate, the register tree below its top buffer, or, where the tree
# has no separate register tree, the sinks of one ungated leaf net; its site is the pins that a delay goes in front of,
# and no site lies below another
proc group_site {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
        return [list $iterm]
    }
    set leaf [$iterm getNet]
    set net $leaf
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set sinks {}
            foreach sink [$leaf getITerms] {
                set master [[$sink getInst] getMaster]
                if {[$sink isInputSignal] && ([$master isSequential] || [$master isBlock])
                        && [$master getName] ni [list [lindex $::clock_gate 0] $::tile_master]} {
                    lappend sinks $sink
                }
            }
            return [by_name $sinks]
        }
        if {[[$driver getMaster] getName] eq [lindex $::clock_gate 0]} {
            return [list [$driver findITerm [lindex $::clock_gate 1]]]
        }
        set input [$driver findITerm A]
        if {[string match cclk_strip*_regs [$net getName]]} {
            return [list $input]
        }
        set net [$input getNet]
    }
}

proc group_arrivals {} {
    sta::worst_slack_cmd max
    set groups {}
    foreach pin [all_registers -clock cclk -clock_pins] {
        set late [pin_arrival $pin slow max]
        if {$late eq ""} continue
        set site [group_site $pin]
        if {![llength $site]} continue
        if {[[[[lindex $site 0] getInst] getMaster] getName] eq $::tile_master} {
            lassign [tile_insertion slow [pin_transition $pin]] inside_min inside_max
            set late [expr {$late + ($inside_min + $inside_max) / 2}]
        }
        dict lappend groups $site $late
    }
    return $groups
}

# the target is the latest group before the trim; each round gives every early group the number of buffers that the
# delay of one buffer, measured in the round before, says it needs
proc insert_delay {site count {master ""}} {
    if {$master eq ""} {
        set master $::trim_buffer
    }
    for {set i 0} {$i < $count} {incr i} {
        set net [[lindex $site 0] getNet]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clkbuf_trim_$::added]
        set delayed [odb::dbNet_create $::block clknet_trim_$::added]
        $delayed setSigType CLOCK
        foreach pin $site {
            $pin disconnect
            $pin connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        lassign [[lindex $site 0] getAvgXY] - x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr ::added
    }
}

proc remove_delay {site} {
    set net [[lindex $site 0] getNet]
    set buffer [driver_of $net]
    set input [[$buffer findITerm A] getNet]
    foreach pin $site {
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc trim_groups {arrivals master} {
    set target ""
    set step $::trim_step
    set inserted {}
    for {set round 0} {$round < $::trim_rounds} {incr round} {
        set means {}
        dict for {root times} [$arrivals] {
            dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set steps {}
        dict for {root count} $inserted {
            lassign $count count before
            lappend steps [expr {([dict get $means $root] - $before) / $count}]
        }
        if {[llength $steps]} {
            set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
        }
        # a group that its buffers took past the target gives the surplus back
        set removed 0
        dict for {root mean} $means {
            if {$mean > $target + $step / 2 && [dict exists $::trims $root]} {
                set surplus [expr {min([dict get $::trims $root], int(($mean - $target) / $step + 0.5))}]
                for {set i 0} {$i < $surplus} {incr i} {
                    remove_delay $root
                }
                dict incr ::trims $root -$surplus
                incr ::taken_back $surplus
                incr removed $surplus
            }
        }
        set inserted {}
        dict for {root mean} $means {
            set count [expr {int(($target - $mean) / $step + 0.5)}]
            if {$count > 0} {
                dict set inserted $root [list $count $mean]
            }
        }
        set latest_site [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
        set latest_pin [[[lindex $latest_site 0] getInst] getName]/[[[lindex $latest_site 0] getMTerm] getName]
        puts [format "%s round %d: target %.3f ns, latest %.3f ns at %s, %.3f ns a buffer, %d of %d groups early, %d buffers taken back" \
            $arrivals $round $target [tcl::mathfunc::max {*}[dict values $means]] $latest_pin $step [dict size $inserted] \
            [dict size $means] $removed]
        if {![dict size $inserted] && !$removed} break
        dict for {site count} $inserted {
            insert_delay $site [lindex $count 0] $master
            dict incr ::trims $site [lindex $count 0]
        }
        estimate_parasitics -placement
    }
}

# strip trim
# each root's tree is balanced on its own, and the tiles' insertion lies inside them, so the roots are first delayed
# as a whole to the latest of them
proc strip_arrivals {} {
    sta::worst_slack_cmd max
    set groups {}
    foreach pin [all_registers -clock cclk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::sram_master} continue
        set late [pin_arrival $pin slow max]
        if {$late eq ""} continue
        if {[$master getName] eq $::tile_master} {
            lassign [tile_insertion slow [pin_transition $pin]] inside_min inside_max
            set late [expr {$late + ($inside_min + $inside_max) / 2}]
        }
        set kind [expr {[ungated [$iterm getNet]] ? [sink_kind $iterm] : "gates"}]
        dict lappend groups [dict get $::strip_roots [list [strip_of $iterm] $kind]] $late
    }
    return $groups
}

set added 0
set taken_back 0
set trims {}
trim_groups strip_arrivals $cts_root_buffer
puts "trim: [expr {$added - $taken_back}] buffers ahead of the strips"
report_clock_latencies 5_cts_strips
trim_groups group_arrivals $trim_buffer
puts "trim: [expr {$added - $taken_back}] buffers"

# tail trim
# the groups are aligned by their means, so each group's early leaves still stretch the domain; a leaf, or a tile,
# whose earliest sink lies more than the window below the latest sink of the domain gets buffers in front of its sinks
proc leaf_site {iterm} {
    set sinks {}
    foreach sink [[$iterm getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ([$master isSequential] || [$master isBlock])
                && [$master getName] ni [list [lindex $::clock_gate 0] $::tile_master]} {
            lappend sinks $sink
        }
    }
    return [by_name $sinks]
}

# the latest sink of the first pass stays the reference for every pass; a leaf takes one buffer a round, and only
# while its latest sink stays a buffer's delay, as the round before measured it, under the reference
set reference ""
set tail_step [expr {2 * $trim_step}]
set trim_done {}

proc tail_trim {} {
    set inserted {}
    for {set round 0} {$round < 2 * $::trim_rounds} {incr round} {
        sta::worst_slack_cmd max
            set latest 0
        set latest_pin ""
        set leaves {}
        foreach pin [all_registers -clock cclk -clock_pins] {
            set late [pin_arrival $pin slow max]
            if {$late eq ""} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
                lassign [tile_insertion slow [pin_transition $pin]] inside_min inside_max
                if {$late + $inside_max > $latest} {
                    set latest [expr {$late + $inside_max}]
                    set latest_pin [get_full_name $pin]
                }
                dict set leaves [list $iterm] [list [expr {$late + $inside_min}] [expr {$late + $inside_max}]]
                continue
            }
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            set site [leaf_site $iterm]
            if {[dict exists $leaves $site]} {
                lassign [dict get $leaves $site] earliest last
                dict set leaves $site [list [expr {min($earliest, $late)}] [expr {max($last, $late)}]]
            } else {
                dict set leaves $site [list $late $late]
            }
        }
        if {$::reference eq ""} {
            set ::reference $latest
        }
        # a leaf that the last buffer took past the reference loses that buffer again and is left alone from then on
        set steps {}
        set undone 0
        dict for {site before} $inserted {
            set now [lindex [dict get $leaves $site] 1]
            lappend steps [expr {$now - $before}]
            if {$now > $::reference} {
                remove_delay $site
                dict set ::trim_done $site 1
                dict set leaves $site [list $before $before]
                incr undone
            }
        }
        if {[llength $steps]} {
            set ::tail_step [expr {max($::trim_step, [lindex [lsort -real $steps] [expr {int(0.9 * [llength $steps])}]])}]
        }
        set inserted {}
        # the tile pins are balanced after the tail, into the tile window
        dict for {site times} $leaves {
            lassign $times earliest last
            if {[[[[lindex $site 0] getInst] getMaster] getName] eq $::tile_master} continue
            if {$earliest < $::reference - $::trim_window && $last + $::tail_step <= $::reference
                    && ![dict exists $::trim_done $site]} {
                insert_delay $site 1 $::tail_trim_buffer
                dict set inserted $site $last
            }
        }
        puts [format "tail trim round %d: latest %.3f ns at %s, reference %.3f ns, %.3f ns a buffer, %d undone, %d of %d leaves early" \
            $round $latest $latest_pin $::reference $::tail_step $undone [dict size $inserted] [dict size $leaves]]
        if {![dict size $inserted] && !$undone} break
        estimate_parasitics -placement
    }
}

tail_trim
puts "trim: [expr {$added - $taken_back}] buffers with the tail"

global_connect
detailed_placement
estimate_parasitics -placement

# tile pins
# on legalized buffers alone, since legalizing the tail trim moved the top's latest sinks by 0.16 ns; placement
# estimates take the pins' wires through the sram gaps straight, so the eco balances the pins again once they are routed
set tile_estimates 1
set tile_trim_prefix clkbuf_tile
balance_tile_pins
detailed_placement
estimate_parasitics -placement
report_clock_latencies 5_cts_trim

# the tree's buffers stay where they are from here on, since legalizing the repairs around them moved leaves by 0.3 ns
set tree_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        $driver setPlacementStatus FIRM
        incr tree_cells
    }
}
puts "tree: $tree_cells buffers held in place"

# repair
# scan_en and scan_mode stay free, so shift paths get their hold buffers too
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone"
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# legalizing the repair moves clock buffers, so the tail is trimmed again and hold repaired once more
estimate_parasitics -placement
tail_trim
detailed_placement
estimate_parasitics -placement
balance_tile_pins
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_clock_latencies 5_cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_1_cts.odb
