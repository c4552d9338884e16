source flow/kit.tcl
source flow/corr_top/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the specification's utilizations are targets, held to 57.5 to 58.5% in the tile and 51 to 53% at the top
set tile_target [setting TILE_UTILIZATION_TARGET 58.0]
set top_target [setting TOP_UTILIZATION_TARGET 52.0]
set tile_band 0.5
set top_band 1.0
set channel_limit [setting CHANNEL_LIMIT 40.0]

proc off_target {figure target band} {
    return [expr {abs($figure - $target) > $band}]
}

proc open_block {path} {
    if {![file exists $path]} {
        error "no database at $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um2 {block dx dy} {
    set dbu [[$block getDb] getDbuPerMicron]
    return [expr {double($dx) * $dy / $dbu / $dbu}]
}

# standard cells by class: fill and decap (CORE SPACER) and well taps are left out, every other core cell counts
proc cell_area {block} {
    set area 0.0
    set classes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class [$master getType]
        if {![string match CORE* $class]} continue
        dict incr classes $class
        if {$class in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + [um2 $block [$master getWidth] [$master getHeight]]}]
    }
    set counted {}
    set left_out {}
    foreach class [lsort [dict keys $classes]] {
        set entry "$class [dict get $classes $class]"
        if {$class in {CORE_SPACER CORE_WELLTAP}} {
            lappend left_out $entry
        } else {
            lappend counted $entry
        }
    }
    puts "    counted: [join $counted {, }]"
    puts "    left out: [expr {[llength $left_out] ? [join $left_out {, }] : {none placed}}]"
    return $area
}

# area of a union of boxes {x1 y1 x2 y2}, clipped to the clip box
proc union_area {block boxes clip} {
    lassign $clip cx1 cy1 cx2 cy2
    set xs [list $cx1 $cx2]
    set ys [list $cy1 $cy2]
    set clipped {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
        set x2 [expr {min($x2, $cx2)}]
        set y2 [expr {min($y2, $cy2)}]
        if {$x2 <= $x1 || $y2 <= $y1} continue
        lappend clipped [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y1 [lindex $ys $j]
            set y2 [lindex $ys $j+1]
            foreach box $clipped {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} {
                    set area [expr {$area + [um2 $block [expr {$x2 - $x1}] [expr {$y2 - $y1}]]}]
                    break
                }
            }
        }
    }
    return $area
}

proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# tile and sram rows by their lower edge, each from west to east
proc rows {master} {
    set rows {}
    foreach inst [$::top getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict lappend rows [[$inst getBBox] yMin] [list {*}[box [$inst getBBox]] [$inst getName]]
        }
    }
    return [dict map {y boxes} $rows { lsort -integer -index 0 $boxes }]
}

set limit [format "tile=%g+-%g%%,top=%g+-%g%%,channel<=%gum" $tile_target $tile_band $top_target $top_band $channel_limit]

if {[catch {
    set failures {}

    # tile
    set tile [open_block [setting TILE_ODB build/corr_tile/final.odb]]
    set core [$tile getCoreArea]
    set core_area [um2 $tile [$core dx] [$core dy]]
    puts "$tile_master"
    set cells [cell_area $tile]
    set tile_utilization [expr {100.0 * $cells / $core_area}]
    puts [format "    %.0f um2 of cells on %.0f um2 of core, %.2f%%, target %.1f%%" $cells $core_area $tile_utilization $tile_target]
    if {[off_target $tile_utilization $tile_target $tile_band]} {
        lappend failures tile
    }

    # top, on the core that the macros and their halos leave free
    # the halo is the one that cut the rows, since the database keeps none on the instances
    set top [open_block [setting TOP_ODB build/corr_top/final.odb]]
    set dbu [[$top getDb] getDbuPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set core [$top getCoreArea]
    set core_area [um2 $top [$core dx] [$core dy]]
    set taken {}
    foreach inst [$top getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box [$inst getBBox]] x1 y1 x2 y2
        lappend taken [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    set free [expr {$core_area - [union_area $top $taken [box $core]]}]
    puts "$design"
    set cells [cell_area $top]
    set top_utilization [expr {100.0 * $cells / $free}]
    puts [format "    core %.0f um2, %d macros with %.2f um halos, free %.0f um2" $core_area [llength $taken] $macro_halo $free]
    puts [format "    %.0f um2 of cells on %.0f um2 free, %.2f%%, target %.1f%%" $cells $free $top_utilization $top_target]
    if {[off_target $top_utilization $top_target $top_band]} {
        lappend failures top
    }

    # the keep-outs over the channels and beside the srams count as free, so the density outside them is only printed
    foreach blockage [$top getBlockages] {
        if {![$blockage isSoft]} {
            lappend taken [box [$blockage getBBox]]
        }
    }
    set placeable [expr {$core_area - [union_area $top $taken [box $core]]}]
    puts [format "    outside the keep-outs %.0f um2 remain, %.2f%%" $placeable [expr {100.0 * $cells / $placeable}]]

    # channels between neighbouring tiles
    set tile_rows [rows $tile_master]
    if {[dict size $tile_rows] != 2 || [llength [concat {*}[dict values $tile_rows]]] != 6} {
        error "expected two rows of three tiles, found tile rows [dict keys $tile_rows]"
    }
    set widest ""
    dict for {y tiles} $tile_rows {
        for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
            set width [expr {double([lindex $tiles $i+1 0] - [lindex $tiles $i 2]) / $dbu}]
            puts [format "channel %s to %s: %.2f um" [lindex $tiles $i 4] [lindex $tiles $i+1 4] $width]
            if {$widest eq "" || $width > $widest} {
                set widest $width
            }
            if {$width > $channel_limit} {
                lappend failures channel
            }
        }
    }
} message]} {
    puts "Error: $message"
    puts "CHECK utilization FAIL none $limit"
    exit 1
}

set figure [format "tile=%.2f%%,top=%.2f%%,channel=%.2fum" $tile_utilization $top_utilization $widest]
puts "CHECK utilization [expr {[llength $failures] ? {FAIL} : {PASS}}] $figure $limit"
if {[llength $failures]} {
    puts "failed: [lsort -unique $failures]"
    exit 1
}
