# the finish stage, second part: hold after the resized clock drivers and rerouted nets, on the routed layout of
# the first part with its fill, in a session of its own; then the fill and extraction of the final database
set finish_from eco/finish_routed
source flow/corr_top/finish_session.tcl
source flow/corr_top/unrouted.tcl

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
# the ports' budgets count from the register nearest the mean clock arrival; this session sees the tiles as blocks
# and counts the top's registers alone, while the flat view counts the tiles' registers too, which at the fast corner
# are clocked before the top's, so its reference register is clocked earlier and the inputs timed against cclk have
# less hold there; on run top_rebuild12 the flat view gave the inputs bist_bm[*] -0.018 ns of hold at the fast corner
# where this session gave +0.051 ns. The repair holds those inputs to port_hold_margin more, and the constraints' own
# figure is put back after it
# the compute clock's inputs with a hold budget, as the constraints list them; the scan inputs of its chains have
# one in both modes
set cclk_input_ports {smp_* tstb_* bist_en bist_sel[*] bist_?_?en bist_?_addr[*] bist_din[*] bist_bm[*]}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend cclk_input_ports scan_in\[$chain\]
}
set port_hold_margin 0.1
set compute [at_mean_arrival cclk]
set cclk_inputs [get_ports $cclk_input_ports]
set_input_delay {*}$compute -min [expr {-$port_hold_margin}] $cclk_inputs
repair_timing -hold -hold_margin $hold_margin
# the sign-off extracts the layout without its fill, which takes capacitance off data and clock nets alike: on run
# top_finish22 (signoff run top_signoff18) the BIST data pin g_lane[4].u_sram.u_macro/B_BIST_DIN[22] had +0.055 ns of
# hold at the fast corner with the fill and -0.007 ns without it, and 25 endpoints were under the margin without it.
# So hold is repaired again, to the same margin, on the extraction without fill. The first repair's buffers and
# their new nets are in neither extraction, and a net that it split is read with the wires of the whole net, until
# the stage's own extraction at its end
read_routed_parasitics $eco/finish_routed_bare.spef {typ fast}
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}$compute -min 0.0 $cclk_inputs
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $old_cells [$inst getName]]
    }
}
set nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
}
foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "finish: [llength $added] hold buffers, [llength [lsort -unique $nets]] nets rerouted"
global_route -end_incremental -allow_congestion
if {[llength $added]} {
    route_round
}
# an input port's net has no diode of its own, and a hold buffer that legalization put up to 108 um from its port
# left four BIST inputs over their ratio on Metal3 on the first run with the ports' margin; so up to three passes of
# diodes follow, each routed and checked, as in the first part, and a pass that leaves the same nets ends them
set left [check_antennas -report_file $reports/final_antennas.rpt]
set last {}
for {set pass 1} {$pass <= 3 && $left} {incr pass} {
    set names [regexp -all -inline -line {^Net:\s+\S+} [exec cat $reports/final_antennas.rpt]]
    puts "finish: antenna pass $pass on $left nets: [string map {{Net: } {}} $names]"
    if {$names eq $last} break
    set last $names
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion
    route_round
    set left [check_antennas -report_file $reports/final_antennas.rpt]
}
if {$left} {
    error "finish: antenna violations after the hold repair, see $reports/final_antennas.rpt"
}

filler_placement $fill_cells
global_connect
if {![design_is_routed]} {
    error "unrouted nets remain: [lrange [unrouted_nets] 0 9]"
}
check_placement -verbose
check_supplies

# the fill of the finished layout, seen by its extraction in a session of its own
write_db $eco/finish.odb
set log $build/logs/final_finish.extract.log
if {[catch {exec env ODB=$eco/finish.odb SPEF=$eco/finish.spef FILL=$eco/finish THREADS=$::env(THREADS) \
        SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
        >$log 2>@1} message]} {
    error "extraction of the finished layout failed, see $log: $message"
}
read_fill $eco/finish.fill fill
file copy -force $eco/finish_activ.gds $build/final_activ.gds

# the database and the def go out before any extraction in this session
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $eco/finish.spef $build/final.spef
report_design_area
