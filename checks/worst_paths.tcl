source checks/flat_session.tcl

set report_file [setting WORST_PATHS_REPORT [file dirname $top_netlist]/reports/worst_paths.txt]
set path_count 3

if {![info exists ::env(CORNER)]} {
    set sessions {{slow func} {fast func}}
    set results [run_sessions checks/worst_paths.tcl $sessions]

    # a session lists its paths in its log, and a session that found none has failed
    set lines {}
    set found 0
    set failed 0
    dict for {session result} $results {
        lassign $session corner mode
        if {![dict exists $result paths]} {
            set failed 1
            continue
        }
        if {[dict get $result paths] < 1} {
            puts "$corner $mode: no path"
            set failed 1
            continue
        }
        set log build/checks/worst_paths/${corner}_$mode.log
        set channel [open $log]
        set text [read $channel]
        close $channel
        set listed [regexp -all -inline -line {^(?:PATH|CELLS) .*$} $text]
        set paths [llength [lsearch -all $listed {PATH *}]]
        if {$paths != [dict get $result paths] || [llength $listed] != 2 * $paths} {
            puts "$corner $mode: $log lists $paths paths and [llength $listed] lines, the session reported [dict get $result paths]"
            set failed 1
            continue
        }
        if {$paths < $path_count} {
            puts "$corner $mode: only $paths paths"
        }
        foreach line $listed {
            lappend lines [string range $line [string first " " $line]+1 end]
        }
        incr found $paths
    }

    if {!$failed} {
        file mkdir [file dirname $report_file]
        set channel [open $report_file w]
        puts $channel "worst paths of $top_netlist with $top_spef, tile $tile_netlist with $tile_spef, sdc [dict get $mode_sdc func]"
        puts $channel "setup at the slow corner and hold at the fast corner, func mode, slack in ns"
        puts $channel "each path: check corner slack launch capture startpoint endpoint, then its data path cells in order"
        foreach line $lines {
            puts $channel $line
        }
        close $channel
        puts "worst paths: $found paths in $report_file"
    }
    puts "CHECK worst_paths [expr {$failed ? {FAIL} : {PASS}}] [expr {$failed ? {none} : $found}]"
    exit $failed
}

set corner $::env(CORNER)
set mode $::env(MODE)
open_session $corner $mode
set side [dict get {slow max fast min} $corner]

# every path group gives its worst, so the sorted list starts with the design's worst
set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]

# the path ends are read out before anything else is asked of the timer, because a later query (the clock domains
# of a pin) can free them and the session then crashes
set found {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set path [$end path]
    set start [[$path start_path] pin]
    set start_name [get_full_name $start]
    set capture [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]

    # the pins run from the endpoint back through the clock tree, so they are cut at the startpoint
    set cells {}
    foreach pin [lreverse [$path pins]] {
        if {![llength $cells] && [get_full_name $pin] ne $start_name} continue
        if {[$pin is_top_level_port]} {
            lappend cells [get_full_name $pin]
            continue
        }
        set cell [get_full_name [$pin instance]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "worst paths: no data path from $start_name to [get_full_name [$end pin]]"
    }
    lappend found [list [$end check_role] [sta::time_sta_ui [$end slack]] $start $capture [get_full_name [$end pin]] $cells]
}

set listed 0
foreach row $found {
    lassign $row role slack start capture endpoint cells
    set launch [lsort -unique [lmap clock [get_property $start clock_domains] {get_name $clock}]]
    if {![llength $launch]} {
        set launch none
    }
    puts [format "PATH %-8s %-4s %7.3f %-5s %-5s %s %s" $role $corner $slack [join $launch ,] $capture \
        [get_full_name $start] $endpoint]
    puts "CELLS    [llength $cells] [join $cells { }]"
    incr listed
}

puts "RESULT paths $listed"
