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
repair_timing -hold -hold_margin $hold_margin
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
if {[check_antennas -report_file $reports/final_antennas.rpt]} {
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
