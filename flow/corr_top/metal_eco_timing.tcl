# timing of a metal-only change on its extraction with the fill, one corner and mode to a session: setup at the slow
# corner, hold at the fast corner
set build $::env(ECO_BUILD)
source flow/common.tcl

set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
load_corners eco/metal_eco [list $corner]
read_routed_parasitics $build/eco/metal_eco.spef [list $corner]
set ::clock_tree_built 1

set mode $::env(MODE)
read_constraints [set sdc_$mode]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set negative [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
report_checks -path_delay $check -group_path_count 3 -digits 3 > $build/reports/metal_eco_${mode}_$corner.rpt
puts "RESULT [format {%.3f %.3f} $slack $negative]"
