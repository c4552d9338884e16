source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner slow
set suffix ""
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    if {![dict exists $corners $corner]} {
        set corner [lindex [dict keys [dict filter $corners value $corner]] 0]
    }
    set suffix _$corner
}

load_checkpoint $stage $corner
source $platform_dir/setRC.tcl
stage_parasitics $stage $corner
if {$stage ni $pre_cts_stages} {
    set ::clock_tree_built 1
}
read_constraints [set sdc_$mode]

check_constrained

set base $reports/${stage}_$mode$suffix
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $base.max.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $base.min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.drv.rpt

set cells [llength [get_cells -hierarchical *]]
set buffers [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]]
set cell_area [cell_area]
set core_area [core_area]

set metrics [open $base.metrics w]
puts $metrics "corner $corner"
puts $metrics "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $metrics "cells $cells"
puts $metrics "buffers $buffers"
puts $metrics "cell_area_um2 [format %.0f $cell_area]"
puts $metrics "core_area_um2 [format %.0f $core_area]"
puts $metrics "utilization_pct [format %.2f [expr {100.0 * $cell_area / $core_area}]]"
close $metrics
puts [exec cat $base.metrics]
