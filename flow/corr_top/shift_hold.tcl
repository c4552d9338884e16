source flow/common.tcl

load_corners 5_1_cts $repair_corners
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells
set_padding
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints $sdc_shift
foreach port $unset_case_ports {
    unset_case_analysis [get_ports $port]
}
report_worst_slack -max
report_worst_slack -min

repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/5_cts.odb
