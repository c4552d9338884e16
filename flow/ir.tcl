source flow/common.tcl

set stage $::env(STAGE)
load_checkpoint $stage typ
if {$stage ni $pre_cts_stages} {
    set ::clock_tree_built 1
}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# an estimate ahead of the workload's activity, which sign-off uses
set_power_activity -input -activity $ir_input_activity
report_power > $reports/${stage}_power.rpt

set worst 0.0
foreach {net volts} $supply_voltages {
    set_pdnsim_net_voltage -net $net -voltage $volts
    utl::teeStringBegin
    analyze_power_grid -net $net -source_type STRAPS
    set text [utl::teeStringEnd]
    regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> drop
    puts "static drop on $net: $drop %"
    set worst [expr {max($worst, $drop)}]
}

set summary [open $reports/${stage}_ir.rpt w]
puts $summary "worst static drop [format %.2f $worst] % of the supply, budget $ir_drop_limit_pct %"
close $summary
if {$worst > $ir_drop_limit_pct} {
    error "static drop of $worst % is over the budget of $ir_drop_limit_pct %"
}
