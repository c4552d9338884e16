# the data pins over their slew limit and the drivers near their capacitance limit at the slow corner on the eco's
# parasitics, for the finish stage, whose own session holds the typical and fast corners alone
source flow/common.tcl
source flow/corr_top/corners.tcl

load_corners 7_eco slow
read_routed_parasitics $build/7_eco.spef slow
set ::clock_tree_built 1
read_constraints $sdc_func

utl::teeStringBegin
report_check_types -max_slew -violators -digits 4
set text [utl::teeStringEnd]
set out [open $build/eco/finish_slew.pins w]
foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[get_property [get_pins $pin] direction] eq "input" && [$net getSigType] ne "CLOCK"} {
        puts $out $pin
    }
}
close $out
puts "finish: [llength [split [string trim [exec cat $build/eco/finish_slew.pins]] \n]] data pins over their slew limit"

# drivers over 90% of their capacitance limit: the stage's diode passes come after the eco's electrical repair, and on
# run top_rebuild13 five more diodes and their reroute took a sg13g2_buf_2 that drives three tile inputs from 0.591 pF
# to 0.640 pF against its limit of 0.6 pF, which the sign-off saw; the timer reports a pin against the tighter of the
# design's limit and its cell's, so the design's limit is set under the smallest cell limit and each pin is then
# judged against its own cell's limit from the Liberty
set capacitance_share 0.9
set limits [dict create]
set cell ""
set in [open [cell_lib slow]]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> default_limit]} continue
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
        dict set limits $cell $limit
    }
}
close $in
set_max_capacitance [expr {$capacitance_share * $default_limit}] [current_design]
utl::teeStringBegin
report_check_types -max_capacitance -violators -digits 4
set text [utl::teeStringEnd]
set out [open $build/eco/finish_capacitance.pins w]
set count 0
foreach {- pin capacitance} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    # an input port is driven from outside the block
    if {![llength [get_pins -quiet $pin]]} continue
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    set limit $default_limit
    if {[dict exists $limits $master]} {
        set limit [dict get $limits $master]
    }
    if {$capacitance > $capacitance_share * $limit} {
        puts $out "$pin $master $capacitance $limit"
        incr count
    }
}
close $out
puts "finish: $count drivers over [expr {round($capacitance_share * 100)}]% of their capacitance limit"
