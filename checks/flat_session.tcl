source flow/kit.tcl
source flow/corr_top/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set tile_out [setting TILE_OUT build/signoff/corr_tile]
set top_out [setting TOP_OUT build/signoff/corr_top]
set mode_sdc [dict create func [setting SDC_FUNC $sdc_func] shift [setting SDC_SHIFT $sdc_shift]]

# one sta process for each corner and mode, at most THREADS of them at a time
# a session reports by RESULT lines in its log, and one that ends without them has failed
proc run_sessions {script sessions} {
    set logs build/checks/[file rootname [file tail $script]]
    file mkdir $logs
    set batch [setting THREADS 4]
    set results {}
    for {set first 0} {$first < [llength $sessions]} {incr first $batch} {
        set running {}
        foreach session [lrange $sessions $first [expr {$first + $batch - 1}]] {
            lassign $session corner mode
            set log $logs/${corner}_$mode.log
            set ::env(CORNER) $corner
            set ::env(MODE) $mode
            set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script]
            lappend running $session $log [open "|$command >& $log" w]
        }
        unset ::env(CORNER) ::env(MODE)
        foreach {session log channel} $running {
            set status [catch {close $channel}]
            set file [open $log]
            set text [read $file]
            close $file
            set found {}
            foreach line [regexp -all -inline -line {^RESULT .*$} $text] {
                set found [dict merge $found [lrange $line 1 end]]
            }
            if {$status || ![dict size $found]} {
                set error [lindex [regexp -all -inline -line {^(?:Error|\[ERROR).*$} $text] end]
                puts "[join $session { }]: the session failed, see $log ([string trim $error])"
                set found {}
            }
            dict set results $session $found
        }
    }
    return $results
}

proc read_parasitics {corner} {
    set name [dict get $::corners $corner]
    set files [list $::top_out/parasitics/$name.spef {}]
    foreach tile $::tiles {
        lappend files $::tile_out/parasitics/$name.spef $tile
    }
    foreach {spef path} $files {
        if {![file exists $spef]} {
            error "no parasitics at $spef"
        }
        # the sign-off extraction writes a divider of | where the flat names hold slashes
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        if {$path eq ""} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
        sta::set_path_divider /
    }
}

proc open_session {corner mode} {
    read_liberty [cell_lib $corner]
    read_liberty $::sram_dir/lib/${::sram_master}_[dict get $::sram_views $corner].lib
    foreach netlist [list $::tile_out/layout/final.v $::top_out/layout/final.v] {
        if {![file exists $netlist]} {
            error "no netlist at $netlist"
        }
        read_verilog $netlist
    }
    link_design $::design

    # the tile is linked as its own netlist, never as its liberty view
    set ::tiles {}
    foreach cell [get_cells -filter "ref_name == $::tile_master" *] {
        if {[get_property $cell is_hierarchical]} {
            lappend ::tiles [get_full_name $cell]
        }
    }
    if {[llength $::tiles] != 6} {
        error "[llength $::tiles] tile instances linked to the tile netlist, expected 6"
    }

    # parasitics go in ahead of the sdc, whose port budgets count from the mean clock arrival
    read_parasitics $corner
    set ::clock_tree_built 1
    read_sdc [dict get $::mode_sdc $mode]
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # the timer keeps the nets that it reduced for the arrivals the sdc asked for, and a later load misses them,
    # so every net is read again, the top first because reading a top net drops what the tiles stitched onto it
    read_parasitics $corner
    report_parasitic_annotation
}
