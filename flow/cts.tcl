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
