source checks/flat_session.tcl

set limit [setting SKEW_LIMIT 0.6]

if {![info exists ::env(CORNER)]} {
    set results [run_sessions checks/skew.tcl {{slow func} {fast func}}]

    set worst ""
    set failed 0
    dict for {session found} $results {
        if {![dict exists $found spread]} {
            set failed 1
            continue
        }
        set spread [dict get $found spread]
        puts [format "%s: %.3f ns over %d sinks (%d top registers, %d tile registers, %d sram clock pins)" \
            [lindex $session 0] $spread [dict get $found sinks] [dict get $found top] [dict get $found tiles] [dict get $found srams]]
        puts [format "    earliest %.3f ns at %s" [dict get $found earliest] [dict get $found earliest_pin]]
        puts [format "    latest   %.3f ns at %s" [dict get $found latest] [dict get $found latest_pin]]
        if {$worst eq "" || $spread > $worst} {
            set worst $spread
        }
        if {$spread > $limit} {
            set failed 1
        }
    }
    set figure none
    if {$worst ne ""} {
        set figure [format %.3f $worst]
    }
    puts "CHECK skew [expr {$failed ? {FAIL} : {PASS}}] $figure [format %.3f $limit]"
    exit $failed
}

open_session $::env(CORNER) $::env(MODE)

# sinks of the compute tree: every register on cclk, top and tiles, and the clock pins of the srams
set sinks {}
foreach pin [all_registers -clock cclk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
        lappend sinks $pin
    }
}
set sram_clocks {}
foreach port [get_lib_pins */$sram_master/*] {
    if {[get_property $port is_clock]} {
        lappend sram_clocks [get_name $port]
    }
}
set srams 0
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $sram_clocks} {
            lappend sinks $pin
            incr srams
        }
    }
}
if {$srams != 24} {
    error "$srams sram clock pins found, expected four on each of the six srams"
}

# late arrival of the rising edge, derate included
set in_tiles 0
set earliest ""
set latest ""
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $name"
    }
    if {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0} {
        incr in_tiles
    }
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
    }
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
}

puts "RESULT spread [expr {$latest - $earliest}] sinks [llength $sinks] top [expr {[llength $sinks] - $in_tiles - $srams}] tiles $in_tiles srams $srams"
puts "RESULT earliest $earliest earliest_pin $earliest_pin latest $latest latest_pin $latest_pin"
