source flow/common.tcl

load_corners 4_place $repair_corners
read_constraints $sdc_func
foreach port $free_scan_ports {
    unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells

# clock tree
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers \
    -sink_clustering_buffer $cts_leaf_buffer
puts "clock tree took [expr {[clock seconds] - $start}] s"

detailed_placement

# the port budgets count from the mean clock arrival, which only exists once the tree is built
set ::clock_tree_built 1
read_constraints $sdc_func
foreach port $free_scan_ports {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

# leaf edges
# buf_2 leaves over widely spread registers of the ungated tree gave 18 register clock pins 181 ps against the
# sign-off's 150 ps at the typical corner (0.26 to 0.28 ns here), so a tree buffer whose registers see more than the
# limit at the slow corner takes the next size
set block [ord::get_db_block]
set drivers {}
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    if {[get_property $pin slew_max] <= $cts_leaf_slew} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    dict set drivers [$inst getName] $inst
}
set resized 0
foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    if {[[$inst getMaster] getName] ni $cts_buffers} continue
    $inst swapMaster [[ord::get_db] findMaster $cts_leaf_upsize]
    incr resized
}
puts "leaf edges: $resized buffers resized"
detailed_placement
estimate_parasitics -placement

# branch balance
# the tree balances the sinks below each gate, but the gates' branches, the lag gates below them and the ungated
# registers still span about 0.4 ns, so every subtree that ends early gets a delay buffer in front of it, the
# highest subtree that takes one whole first

# the output of a clock buffer or gate
proc output_net {inst} {
    if {![regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# loads of a net in the order of their names, since the handles' order follows their addresses
proc clock_loads {net} {
    set named {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend named [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
    }
    return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock [all_clocks] -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# earliest and latest register below each clock net
proc span_below {net arrivals spans} {
    upvar $spans known
    set name [$net getName]
    if {[dict exists $known $name]} {
        return [dict get $known $name]
    }
    set times {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $arrivals $pin]} {
            lappend times [dict get $arrivals $pin]
            continue
        }
        set child [output_net $inst]
        if {$child eq ""} continue
        lassign [span_below $child $arrivals known] early late
        if {$early ne ""} {
            lappend times $early $late
        }
    }
    set span [expr {[llength $times] ? [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]] : {{} {}}}]
    dict set known $name $span
    return $span
}

# pins whose subtree ends before the window and would stay inside it after one more delay
proc early_sites {net arrivals spans window step} {
    upvar $spans known
    set sites {}
    lassign [dict get $known [$net getName]] - latest
    foreach iterm [clock_loads $net] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set child [output_net [$iterm getInst]]
        if {[dict exists $arrivals $pin]} {
            set early [dict get $arrivals $pin]
            set late $early
        } elseif {$child ne ""} {
            lassign [span_below $child $arrivals known] early late
        } else {
            continue
        }
        if {$early eq "" || $early >= $::balance_latest - $window} continue
        if {$late + $step <= $::balance_latest} {
            lappend sites $iterm
        } elseif {$child ne ""} {
            lappend sites {*}[early_sites $child $arrivals known $window $step]
        }
    }
    return $sites
}

proc insert_delay {pin} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::cts_delay_buffer] clkbuf_delay_$::delays]
    set delayed [odb::dbNet_create $::block clknet_delay_$::delays]
    $delayed setSigType CLOCK
    $pin disconnect
    $pin connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    lassign [$pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::delays
}

set delays 0
set root [[$block findBTerm clk] getNet]
for {set round 0} {$round < $cts_balance_rounds} {incr round} {
    set arrivals [register_arrivals]
    set spans {}
    lassign [span_below $root $arrivals spans] earliest latest
    if {$round == 0} {
        set balance_latest $latest
    }
    puts [format "balance round %d: registers %.3f to %.3f ns" $round $earliest $latest]
    set sites [early_sites $root $arrivals spans $cts_balance_window $cts_delay_step]
    if {![llength $sites]} break
    foreach pin $sites {
        insert_delay $pin
    }
    estimate_parasitics -placement
}
puts "balance: $delays delay buffers"
detailed_placement
estimate_parasitics -placement

report_clock_skew

# timing repair
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_sequence

# downsizing off the critical paths pays for the clock tree within the utilization target
repair_timing -recover_power 100 -setup_margin $cts_setup_margin
repair_timing -setup -setup_margin $cts_setup_margin -sequence $setup_sequence
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin
puts "repair took [expr {[clock seconds] - $start}] s"

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
foreach corner $repair_corners {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns
report_design_area

write_db $build/5_cts.odb
