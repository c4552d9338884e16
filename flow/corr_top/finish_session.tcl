# the session of each part of the finish stage: the database at the typical corner of the sign-off's clock-pin slew
# and the fast corner of hold, with its extraction and the constraints, and the fill taken off; the part sets
# finish_from to the stage of the database and its parasitics
source flow/common.tcl
source flow/fill.tcl
source flow/corr_top/route_round.tcl

load_corners $finish_from {typ fast}
read_routed_parasitics $build/$finish_from.spef {typ fast}
source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set reports $build/reports
set eco $build/eco
set route_args [list -output_drc $reports/final_drc.rpt -droute_end_iter 20 -verbose 1]
