source checks/power_load.tcl

set report_path $::env(REPORT)
set runs {sustained idle partial}
set idle_limit 0.15
set partial_limit 0.40

# power of each run
set failed 0
set figures {}
set windows {}
set lines {}
lappend lines [format "%-10s %-22s %9s %9s %9s %9s %8s %8s" run cycles internal switching leakage total annotated missing]
foreach run $runs {
    set loaded [annotate_run $run]
    if {![llength $loaded]} {
        set failed 1
        continue
    }
    lassign $loaded window matched missing
    if {$missing > 0} {
        set failed 1
    }

    set cells [cell_power]
    set total [lindex $cells 3]
    if {!($total > 0.0) || $matched == 0} {
        puts "no standard-cell power for $run"
        set failed 1
        continue
    }
    dict set figures $run $total
    dict set windows $run $window
    lassign $cells internal switching leakage
    lappend lines [format "%-10s %-22s %9.3f %9.3f %9.3f %9.3f %8d %8d" $run "[lindex $window 1] to [lindex $window 2]" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $matched $missing]
}

# ratios against the limits
lappend lines ""
foreach {run limit} [list idle $idle_limit partial $partial_limit] {
    if {![dict exists $figures sustained] || ![dict exists $figures $run]} {
        lappend lines "ratio $run/sustained: not computed"
        set failed 1
        continue
    }
    set ratio [expr {[dict get $figures $run] / [dict get $figures sustained]}]
    set verdict pass
    if {$ratio > $limit} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "ratio %-8s %6.2f %%  limit %4.1f %%  %s" $run/sustained [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict]
}

lappend lines ""
lappend lines "corner typ_1p20V_25C, cclk 7.5 ns, fclk 20 ns, power in mW, sram macros excluded"
lappend lines "netlists $::env(TILE_NETLIST) (six instances) and $::env(TOP_NETLIST)"
lappend lines "parasitics [expr {[llength $parasitics] ? [join $parasitics {, }] : {none}}], wire load 1k on other nets"
set annotated_nets [expr {[llength $annotated] / 3 + [llength $input_ports]}]
set flop_pins [expr {[llength $annotated] / 3 - [dict get $counts gate] - [dict get $counts sram]}]
lappend lines "nets annotated from the rtl simulation: $annotated_nets of [llength [get_nets -hierarchical *]], the rest propagated"
lappend lines "  [dict get $counts flop] registers ($flop_pins outputs), [dict get $counts gate] clock gates,\
    [dict get $counts sram] sram outputs, [llength $input_ports] input ports"
foreach run $runs {
    if {[dict exists $windows $run]} {
        set window [dict get $windows $run]
        lappend lines "window $run: cycles [lindex $window 1] to [lindex $window 2] ([lindex $window 3] ns), [lrange $window 4 end]"
    }
}
lappend lines [expr {$failed ? "POWER FAIL" : "POWER PASS"}]

set report [open $report_path w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit $failed
