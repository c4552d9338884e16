source flow/common.tcl
source flow/corr_top/corners.tcl

load_corners 5_cts $repair_corners
set ::clock_tree_built 1
read_constraints $sdc_func
foreach port $unset_case_ports {
    unset_case_analysis [get_ports $port]
}

source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells
set_padding
set block [ord::get_db_block]

# antenna diodes at the macros
# the abstracts of the tiles and SRAMs give the gate area behind each input and the diffusion behind each output, but
# the antenna checker ignores the metal inside them, and a diode protects a gate only from the layer that joins it to
# the gate's wire, so a diode is fixed beside each macro input and placed beside each gate that a macro output drives,
# and the repair below judges the rest. The tile clock pins keep their balanced drivers alone.
source flow/corr_top/pin_diodes.tcl
set diode [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" && [$master getName] eq $tile_master} continue
        if {[$iterm isInputSignal]} {
            place_pin_diode $net $iterm antenna_macro_$diodes
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                set sink_diode [odb::dbInst_create $block $diode antenna_macro_$diodes]
                [$sink_diode findITerm $antenna_diode_pin] connect $net
                $sink_diode setLocation {*}[[$sink getInst] getLocation]
                $sink_diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
}
puts "antenna: $diodes diodes at the macros"
global_connect
detailed_placement
check_placement -verbose

# routing keep-outs
# with the strips crowded the router sends nets round the tiles, down the tile channels and along the die edges,
# where their repeaters can't be legalized; the channels stay open only near the spine, where the delay-line pins are
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    lappend layers [[ord::get_db_tech] findLayer $name]
}
proc keep_out {x1 y1 x2 y2} {
    foreach layer $::layers {
        odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
    }
}
set reach [ord::microns_to_dbu $channel_route_reach]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
dict for {low tiles} $rows {
    set tiles [lsort -integer -index 0 $tiles]
    for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
        lassign [lindex $tiles $i] - right high orient
        set left [lindex $tiles $i+1 0]
        if {$orient eq "R0"} {
            keep_out $right [expr {$low + $reach}] $left $high
        } else {
            keep_out $right $low $left [expr {$high - $reach}]
        }
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
keep_out [$die xMin] [$die yMin] [$die xMax] [$core yMin]
keep_out [$die xMin] [$core yMax] [$die xMax] [$die yMax]

# clock rules
# the tree gives every gated subtree's nets double spacing, and at the strips' east ends the fifo's sixteen entry
# clocks then left a track of overflow in a few gcells, which the router cleared only by dropping their rules one at a
# time in further rounds of 100; only the trunks of the two domains keep the rule
set ndr_dropped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [regexp {cclk|fclk} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr ndr_dropped
}
puts "clock rules: dropped on $ndr_dropped gated subtree nets"

# global route
# congestion stops the stage, and the failed database stays for the congestion map
set start [clock seconds]
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_iter_step 25 -congestion_report_file $reports/6_congestion.rpt -verbose} message]} {
    write_db $build/6_route_failed.odb
    error $message
}
puts "global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_clock_latencies 6_global_route

# repair on global-route parasitics
# the nets that detour to the gaps and spine ends get their repeaters here; a repeater that lands in a tile channel is
# up to 490 um from a row, beyond the legalizer's usual reach
repair_design
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_design.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# hold is repaired here as well, since the skew that causes most of it is already in the routed clock nets, so the
# detailed route takes the hold buffers in its first pass and the eco round has only the rest
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone"
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_timing.rpt
estimate_parasitics -global_routing

# the setup and hold buffers drive nets that repair_design never saw, and the detailed route lengthens some nets past
# their global route, which left 12 slew and 31 capacitance misses on the first route of this floorplan (among them
# SRAM read data pins, whose limit is 0.064 pF); so slew and capacitance are repaired again, with a margin
set electrical_margin 20
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
global_route -start_incremental
detailed_placement -max_displacement {1000 1000}
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair_electrical.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/6_global_route.max.rpt
write_db $build/6_1_global_route.odb

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
# padding only spreads cells where there is room, and a diode may stand beside a buffer without it
clear_padding
check_placement -verbose
set_padding
check_antennas -report_file $reports/6_global_antennas.rpt

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $route_iterations -drc_report_iter_step 4 \
    -save_guide_updates -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"
write_db $build/6_2_detail_route.odb

# a long net that the router moved can break the antenna rule again
if {[check_antennas -report_file $reports/6_route_antennas.rpt]} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $reports/6_route_antennas.rpt
}

# fill
clear_padding
filler_placement $fill_cells
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "unrouted nets remain"
}
check_supplies
report_design_area

write_db $build/6_route.odb
