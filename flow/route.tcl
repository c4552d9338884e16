source flow/common.tcl
source flow/antenna_passes.tcl

load_corners 5_cts $repair_corners
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells

# global route
set start [clock seconds]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_route_congestion.rpt -verbose
puts "global route took [expr {[clock seconds] - $start}] s"

# the port budgets follow the clock arrival, so the constraints are read once wires are estimated
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc_func
foreach port $free_scan_ports {
    unset_case_analysis [get_ports $port]
}
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# repair on global-route parasitics
# hold waits for the extracted wires of the eco stage, since the estimate here asked for four times the buffers
set start [clock seconds]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -sequence $setup_sequence
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair_timing.rpt
puts "repair took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# fill goes in before the wires, where it routes clean
filler_placement $fill_cells
place_decaps
check_placement -verbose
global_connect
check_supplies

# detailed route
set start [clock seconds]
set route_args [list -output_drc $reports/6_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
puts "detailed route took [expr {[clock seconds] - $start}] s"

antenna_passes
check_antennas -report_file $reports/6_route_antennas.rpt

if {![design_is_routed]} {
    error "unrouted nets remain"
}
check_placement -verbose
check_supplies
report_design_area

write_db $build/6_route.odb
