source checks/flat_session.tcl

set level_sdc [dict create \
    tile [dict create func [setting TILE_SDC_FUNC constraints/corr_tile_func.sdc] shift [setting TILE_SDC_SHIFT constraints/corr_tile_shift.sdc]] \
    top $mode_sdc]

# {clock limit ...} from every set_max_transition -clock_path in an sdc and the files that it sources
proc clock_path_limits {sdc} {
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set limits {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^source\s+(\S+)} $line -> sourced]} {
            if {![file exists $sourced]} {
                error "$sdc sources $sourced, which cannot be followed"
            }
            lappend limits {*}[clock_path_limits $sourced]
        }
        if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
        if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} {
            error "$sdc: no plain number for the limit in '$line'"
        }
        if {[regexp {\[all_clocks\]} $line]} {
            set clocks *
        } elseif {![regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> clocks]} {
            error "$sdc: no clock list in '$line'"
        }
        foreach clock $clocks {
            lappend limits $clock $value
        }
    }
    return $limits
}

set limits {}
if {[catch {
    dict for {level modes} $level_sdc {
        dict for {mode sdc} $modes {
            foreach {clock value} [clock_path_limits $sdc] {
                dict lappend limits $mode $level $clock $value
                puts "$level $mode: set_max_transition -clock_path $value on $clock ($sdc)"
            }
        }
    }
} message]} {
    puts "Error: $message"
    puts "CHECK clock_slew FAIL none none"
    exit 1
}

if {![info exists ::env(CORNER)]} {
    if {![dict size $limits]} {
        puts "CHECK clock_slew N/A no clock-path slew limit in the SDC"
        exit 0
    }
    set sessions {}
    foreach corner {slow typ fast} {
        foreach mode [dict keys $limits] {
            lappend sessions [list $corner $mode]
        }
    }
    set results [run_sessions checks/clock_slew.tcl $sessions]

    set worst ""
    set failed 0
    dict for {session found} $results {
        if {![dict exists $found over]} {
            set failed 1
            continue
        }
        puts [format "%s %s: %d clock pins, %d over their limit, worst %.3f ns against %.3f ns at %s" {*}$session \
            [dict get $found pins] [dict get $found over] [dict get $found slew] [dict get $found limit] [dict get $found pin]]
        set margin [expr {[dict get $found slew] - [dict get $found limit]}]
        if {$worst eq "" || $margin > [lindex $worst 0]} {
            set worst [list $margin [dict get $found slew] [dict get $found limit]]
        }
        if {[dict get $found over]} {
            set failed 1
        }
    }
    set figures "none none"
    if {$worst ne ""} {
        set figures [format "%.3f %.3f" {*}[lrange $worst 1 2]]
    }
    puts "CHECK clock_slew [expr {$failed ? {FAIL} : {PASS}}] $figures"
    exit $failed
}

set mode $::env(MODE)
open_session $::env(CORNER) $mode

# the tile's limits hold inside the tiles and the top's outside them
set checked 0
set over {}
set worst ""
foreach {level pattern value} [dict get $limits $mode] {
    set clocks [get_clocks -quiet $pattern]
    if {![llength $clocks]} {
        error "the $level limit names $pattern, which is no clock of the flat session"
    }
    foreach clock $clocks {
        foreach pin [get_fanout -from [get_property $clock sources] -flat] {
            if {[$pin is_top_level_port]} {
                set name [get_full_name $pin]
                set slew [get_property [get_ports $name] slew_max]
                set inside 0
            } else {
                if {![sta::is_clock $pin]} continue
                set name [get_full_name $pin]
                set slew [get_property $pin slew_max]
                set inside [expr {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0}]
            }
            if {$inside != ($level eq "tile")} continue
            incr checked
            if {$slew > $value} {
                lappend over "$name [format %.3f $slew]"
            }
            if {$worst eq "" || $slew - $value > [lindex $worst 0]} {
                set worst [list [expr {$slew - $value}] $slew $value $name]
            }
        }
    }
}
if {!$checked} {
    error "no clock pin was found under the limits"
}
foreach line [lrange $over 0 49] {
    puts "over: $line"
}

lassign $worst - slew value name
puts "RESULT pins $checked over [llength $over] slew $slew limit $value pin $name"
