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
set block [ord::get_db_block]

# antenna diodes at the tiles
# the tile's abstract has no antenna values, so the router never sees the gates behind its inputs or the long nets
# that its outputs drive; a diode goes beside each tile input and beside each gate that a tile output drives
set diode [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode antenna_tile_$::diodes]
    [$inst findITerm $::antenna_diode_pin] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna: $diodes diodes at the tiles"
global_connect
detailed_placement
check_placement -verbose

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

# slew and hold on global-route parasitics, setup is left to the eco rounds on extracted ones
repair_design
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $reports/6_global_antennas.rpt

# detailed route
set start [clock seconds]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
puts "detailed route took [expr {[clock seconds] - $start}] s"

# a long net that the router moved can break the antenna rule again
if {[check_antennas -report_file $reports/6_route_antennas.rpt]} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $reports/6_route_antennas.rpt
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "unrouted nets remain"
}
check_supplies
report_design_area

write_db $build/6_route.odb
