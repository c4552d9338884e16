source flow/common.tcl

set stage $::env(STAGE)
set views $build/views
file mkdir $views

# one corner a session, or every view would carry the slow corner's clock to output
if {[info exists ::env(CORNER)]} {
    set name $::env(CORNER)
    set corner [lindex [dict keys [dict filter $corners value $name]] 0]
} else {
    set corner slow
}

load_checkpoint $stage $corner

# the bloated obstruction covers the pins, where a wire of the top would short to it, so each pin is cut out of it
# with one track of clearance, too narrow for anything but the pin's own wire
proc subtract {rects cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set low [expr {max($y0, $cut_y0)}]
        set high [expr {min($y1, $cut_y1)}]
        if {$cut_y0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cut_y0] }
        if {$cut_y1 < $y1} { lappend pieces [list $x0 $cut_y1 $x1 $y1] }
        if {$cut_x0 > $x0} { lappend pieces [list $x0 $low $cut_x0 $high] }
        if {$cut_x1 < $x1} { lappend pieces [list $cut_x1 $low $x1 $high] }
    }
    return $pieces
}

if {![info exists ::env(CORNER)]} {
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set cuts [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set clearance [ord::dbu_to_microns [$layer getPitch]]
                dict lappend cuts [$layer getName] [list \
                    [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}] [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}] \
                    [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}] [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]]
            }
        }
    }

    set in [open $lef]
    set lines [split [read $in] "\n"]
    close $in
    set out [open $lef w]
    set layer ""
    set obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set rects [list [list $x0 $y0 $x1 $y1]]
            if {[dict exists $cuts $layer]} {
                foreach cut [dict get $cuts $layer] {
                    set rects [subtract $rects $cut]
                }
            }
            foreach rect $rects {
                puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
            continue
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        puts $out $line
    }
    close $out
    exit
}

source $platform_dir/setRC.tcl
stage_parasitics $stage $corner
if {$stage ni $pre_cts_stages} {
    set ::clock_tree_built 1
}

# write_timing_model would add the ports' driving cell to every arc, so the views are read without it
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_constraints $sdc_func

write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
