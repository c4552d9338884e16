# the finish stage, first part: scan net names, clock drivers, data slews and antennas on the eco's database;
# its routed layout is extracted with the fill, and the hold repair runs on it in a session of its own
# (flow/corr_top/finish_hold.tcl), since a repair_timing run after a detailed route in the same session did not
# repeat in the eco's replays
set finish_from 7_eco
source flow/corr_top/finish_session.tcl
source flow/corr_top/pin_diodes.tcl

# scan net names
# the placement stage moves each tile chain's scan output to the chain's last flop of the top, and the net out of
# the last tile keeps the output's name, which the netlist would read as a second driver of the output
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        set index [string trim [string range $name 8 end] {[]}]
        $net rename scan_tile_out_$index
        puts "finish: net $name renamed scan_tile_out_$index"
    }
}

# clock drivers
# the registers behind one of the eco's trim buffers (buf_4) saw 157 ps at the typical corner on the sign-off's
# parasitics, against its limit of 150 ps; a driver whose registers see more than 140 ps on the flow's parasitics,
# which hold the fill, goes up a size
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= 0.140} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] [get_property $inst ref_name]
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

set resized {}

# data pins over their slew limit at the slow corner, which this session does not load: the pin's driver moves to
# the centre of its loads, which shortens the wire that it drives; on run top_rebuild12 a hold delay cell drove an
# SRAM's BIST address pin 6.6 ps over its limit across 170 um. A buffer that took the pin off its net, put at the
# driver, halfway or at the pin, was never joined to the pin by the detailed router (DRT-0206), which was traced to
# the antenna repair on the guides (see the route below); the move adds no cell and no net
set log $build/logs/final_finish_slew.log
if {[catch {exec env THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash \
        -threads $::env(THREADS) -exit flow/corr_top/finish_slew.tcl >$log 2>@1} message]} {
    error "finish: the slew session failed, see $log: $message"
}
foreach name [split [string trim [exec cat $eco/finish_slew.pins]] "\n"] {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$driver eq "" || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} {
        error "finish: the driver of $name cannot move"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $driver setLocation $x $y
    lappend resized $driver
    puts "finish: $name: its driver [$driver getName] moved to the centre of its loads,\
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# drivers near their capacitance limit go up a size, to the next drive strength of the same function
foreach entry [split [string trim [exec cat $eco/finish_capacitance.pins]] "\n"] {
    if {$entry eq ""} continue
    lassign $entry name master capacitance limit
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set stronger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> family size]} {
        foreach next {2 4 8 16} {
            set candidate [[ord::get_db] findMaster $family$next]
            if {$next > $size && $candidate ne "NULL" && [$candidate getName] ni $dont_use_cells} {
                set stronger $candidate
                break
            }
        }
    }
    if {$stronger eq ""} {
        puts "finish: $name ($master) has $capacitance pF of $limit pF and no larger size, and is left as it is"
        continue
    }
    $inst swapMaster $stronger
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
    lappend resized $inst
    puts "finish: $name $master -> [$stronger getName], $capacitance pF of $limit pF at the slow corner"
}

# tile clock pins
# the slow corner's session balances each tile pin into the tile window and lists its edits, which are made here in
# the same order; a buffer that the list inserts may have another name here, since the tool numbers the names it is
# given
set log $build/logs/final_finish_tiles.log
if {[catch {exec env THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash \
        -threads $::env(THREADS) -exit flow/corr_top/finish_tiles.tcl >$log 2>@1} message]} {
    error "finish: the tile session failed, see $log: $message"
}
set names [dict create]
foreach edit [split [string trim [exec cat $eco/finish_tiles.pins]] "\n"] {
    lassign $edit kind name master pin
    if {$kind eq "insert"} {
        lassign [split $pin /] load port
        if {[dict exists $names $load]} {
            set load [dict get $names $load]
        }
        set iterm [[$block findInst $load] findITerm $port]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $master -load_pins [get_pins $load/$port] -buffer_name finish_trim \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set buffer ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set buffer [$driver getInst]
            }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $master} {
            error "finish: no $master ahead of $load/$port after the insertion"
        }
        [$iterm getNet] setSigType CLOCK
        dict set names $name [$buffer getName]
        lappend resized $buffer
        puts "finish: [$buffer getName] ($master) ahead of $load/$port"
    } elseif {$kind eq "size"} {
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "finish: no cell $name to resize"
        }
        puts "finish: $name [[$inst getMaster] getName] -> $master"
        $inst swapMaster [[ord::get_db] findMaster $master]
        # a tree buffer is held in place, and a larger one has to move clear of its neighbours
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        if {$inst ni $resized} {
            lappend resized $inst
        }
    } else {
        error "finish: unparsed tile edit: $edit"
    }
}

dict for {name master} $drivers {
    if {![dict exists $larger $master]} {
        puts "finish: clock driver $name ($master) is left as it is"
        continue
    }
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    lappend resized $inst
    puts "finish: $name $master -> [dict get $larger $master]"
}

# shared ties
# the floorplan's tie repair gives every constant input a tie cell of its own, and 593 of them each hold one pin of a
# register: the reset of 584 registers that have none in the RTL, 528 of them in the FIFO's words, and the data input of
# nine reset and synchronizer stages; 4,304 um2 of the 496,335 um2 of cells of run top_rebuild14, whose utilization was
# 53.10% against the specification's 52% (band 51 to 53%). Ties of one value whose register pins lie within
# tie_share_reach of the first tie's pin, in both directions, share that tie, up to the library's fanout of eight, and
# the others go; the spares' and the revision's ties, and every tie of an SRAM or tile pin, which has its own diode and
# keep-out, are left as they are
set tie_share_reach 20.0
set tie_share_fanout 8
set tie_candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    if {[string match spare_* [$inst getName]] || [string match *u_revision.* [$inst getName]]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm [expr {$master eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
    lassign [[lindex $loads 0] getAvgXY] - x y
    lappend tie_candidates [list $x $y [$inst getName] $master $net [lindex $loads 0]]
}
set tie_candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $tie_candidates]]]
set reach [ord::microns_to_dbu $tie_share_reach]
set taken [dict create]
set tie_nets {}
set tie_removed 0
for {set i 0} {$i < [llength $tie_candidates]} {incr i} {
    lassign [lindex $tie_candidates $i] x y name master net
    if {[dict exists $taken $name]} continue
    dict set taken $name 1
    set fanout 1
    for {set j [expr {$i + 1}]} {$j < [llength $tie_candidates] && $fanout < $tie_share_fanout} {incr j} {
        lassign [lindex $tie_candidates $j] x2 y2 name2 master2 net2 load2
        if {$x2 - $x > $reach} break
        if {[dict exists $taken $name2] || $master2 ne $master || abs($y2 - $y) > $reach} continue
        dict set taken $name2 1
        $load2 disconnect
        $load2 connect $net
        odb::dbInst_destroy [$block findInst $name2]
        odb::dbNet_destroy $net2
        incr fanout
        incr tie_removed
    }
    if {$fanout > 1} {
        lappend tie_nets [$net getName]
    }
}
puts [format "finish: %d of %d register ties shared by %d ties, %d removed" \
    [expr {$tie_removed + [llength $tie_nets]}] [llength $tie_candidates] [llength $tie_nets] $tie_removed]

# only the resized cells move
foreach inst [$block getInsts] {
    if {$inst ni $resized} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
    }
}
check_placement -verbose

# nets to route again: those of the resized cells and those that break the antenna rule, which lost their diodes'
# protection where the route stage joined them to the tile pins on a layer above the diodes
set nets {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
}
lappend nets {*}$tie_nets
check_antennas -report_file $reports/finish_antennas.rpt
foreach {- name} [regexp -all -inline -line {^Net:\s+(\S+)} [exec cat $reports/finish_antennas.rpt]] {
    lappend nets $name
}
set nets [lsort -unique $nets]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "finish: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "finish: [llength $nets] nets rerouted: [lrange $nets 0 9]"
global_route -end_incremental -allow_congestion

# the nets are routed before any antenna repair: run on the guides of the rerouted nets beside the wires of all the
# others, the repair's diode left the detailed router with about 600 markers and a net that it never joined to a pin
# (DRT-0206), on run top_rebuild12 and in three more trials; with the repair left out, the same route ended with no
# marker after three iterations
# a repair with jumpers alone that inserted none still left the router 755 markers to start from, so no repair runs
# before the route
proc antenna_nets {} {
    set left [check_antennas -report_file $::reports/final_antennas.rpt]
    set names [regexp -all -inline -line {^Net:\s+\S+} [exec cat $::reports/final_antennas.rpt]]
    puts "finish: $left antenna nets: [string map {{Net: } {}} $names]"
    return $left
}
route_round
set left [antenna_nets]
# then up to three passes of diodes, as the eco's antenna passes, and one of layer jumpers, each routed and checked;
# each pass's route moves other nets at the tile pins, whose gates are small
set last {}
foreach mode {{} {} {} -jumper_only} {
    if {!$left} break
    set names [exec cat $reports/final_antennas.rpt]
    set names [regexp -all -inline -line {^Net:\s+\S+} $names]
    # a diode pass that left the same nets as the one before gives way to the jumpers
    if {$mode eq {} && $names eq $last} continue
    set last $names
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion {*}$mode
    route_round
    set left [antenna_nets]
}
# a macro input that the passes leave over its ratio gets one more diode fixed beside its pin, since the repair's
# diodes stand where the legalizer finds room, for a tile's spine pin in the strip beyond the SRAM row, and join the
# net above the layer that the pin's wire runs on
if {$left} {
    set report [exec cat $reports/final_antennas.rpt]
    global_route -start_incremental
    set diode_nets {}
    foreach chunk [lrange [split [regsub -all {\nNet:} "\n$report" "\x01"] "\x01"] 1 end] {
        regexp {^\s*(\S+)} $chunk -> name
        set net [$block findNet $name]
        foreach load [lsort -unique [regexp -all -inline {[^\s]+/[^\s]+(?= \()} $chunk]] {
            set pin [sta::sta_to_db_pin [get_pins $load]]
            if {![[[$pin getInst] getMaster] isBlock]} continue
            set diode [place_pin_diode $net $pin finish_pin_diode_[llength $diode_nets]]
            lappend diode_nets $name
            lassign [$diode getLocation] x y
            puts "finish: $load gets [$diode getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
        }
    }
    foreach name [lsort -unique $diode_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    if {[llength $diode_nets]} {
        route_round
        set left [antenna_nets]
    }
}

# a net that neither diodes nor jumpers mend gets a buffer at its violating pins, which then see only the buffer's
# short wire, while the long wire ends at the buffer's input beside the net's diodes; on run top_spares2 two nets kept
# a Metal3 ratio of 210 against 200 after both repairs. A buffer halfway between the driver and the pins' cells,
# whose origin is a tile's corner for a tile pin, left a tile input at a Metal4 ratio of 517 against 200 on the top
# of the current RTL
if {$left} {
    set split_buffer sg13g2_buf_2
    set report [exec cat $reports/final_antennas.rpt]
    set old_cells [dict create]
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] [$inst getPlacementStatus]
    }
    global_route -start_incremental
    set split_nets {}
    set added {}
    foreach chunk [lrange [split [regsub -all {\nNet:} "\n$report" "\x01"] "\x01"] 1 end] {
        regexp {^\s*(\S+)} $chunk -> name
        set loads [lsort -unique [regexp -all -inline {[^\s]+/[^\s]+(?= \()} $chunk]]
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength $loads]} {
            error "finish: unparsed antenna report for $name, see $reports/final_antennas.rpt"
        }
        set xs {}
        set ys {}
        foreach load $loads {
            set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -buffer_cell $split_buffer -load_pins [get_pins $loads] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name finish_split
        set pin [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        lappend added $buffer
        lappend split_nets $name [[$pin getNet] getName]
        puts "finish: $name split by [$buffer getName] ($split_buffer) before [join $loads {, }]"
    }
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} {
            $inst setPlacementStatus [dict get $old_cells [$inst getName]]
        }
    }
    check_placement -verbose
    foreach name $split_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    route_round
    set left [check_antennas -report_file $reports/final_antennas.rpt]
    puts "finish: $left antenna nets left after the split"
}
if {$left} {
    error "finish: antenna violations remain, see $reports/final_antennas.rpt"
}

# the routed layout and its extraction with the fill, for the hold repair
write_db $eco/finish_routed.odb
set log $build/logs/final_finish_routed.extract.log
if {[catch {exec env ODB=$eco/finish_routed.odb SPEF=$eco/finish_routed.spef FILL=$eco/finish_routed \
        THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        flow/extract.tcl >$log 2>@1} message]} {
    error "extraction of finish_routed failed, see $log: $message"
}
# and without the fill, as the sign-off extracts it, since its hold repair runs on both
set log $build/logs/final_finish_routed_bare.extract.log
if {[catch {exec env ODB=$eco/finish_routed.odb SPEF=$eco/finish_routed_bare.spef \
        THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        flow/extract.tcl >$log 2>@1} message]} {
    error "extraction of finish_routed without fill failed, see $log: $message"
}
set log $build/logs/final_finish_hold.log
puts "finish: hold repair in a session of its own, see $log"
if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/corr_top/finish_hold.tcl \
        >$log 2>@1} message]} {
    error "hold repair of the finish stage failed, see $log: $message"
}
