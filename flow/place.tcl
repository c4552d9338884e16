source flow/common.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl

load_checkpoint 3_pdn slow
read_constraints $sdc_func

# the sign-off modes hold these by case analysis, which would leave their nets unbuffered and the shift paths unrepaired
foreach port $free_scan_ports {
    unset_case_analysis [get_ports $port]
}

source $platform_dir/setRC.tcl
setup_routing
set_dont_use $dont_use_cells

set start [clock seconds]
global_placement -density $place_density -routability_driven -timing_driven

if {$scan_chains} {
    stitch_scan_chains $scan_chains $scan_column_width
}
place_spares $spare_clusters

# leaf buffers of the wide nets
# repair_design gives each net of about 3,600 pins, reset and scan enable, about 640 buffers where 8 pins a buffer
# needs 510, so the pins of every wide net are taken in bands of rows, eight at a time, each eight behind a buffer of
# their own, and repair_design builds the rest of the tree
proc is_buffer {inst} {
    return [expr {[string match *_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"
        && ![is_spare $inst]}]
}

# loads of a net through the buffers that placement put on it, and those buffers
proc net_loads {net} {
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

proc group_loads {net loads buffers index} {
    set block [ord::get_db_block]
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set keyed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [[$iterm getInst] getName] $iterm]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set buffer_master [[ord::get_db] findMaster [lindex $::min_buffer 0]]
    set count 0
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        set buffer [odb::dbInst_create $block $buffer_master wide_buffer_${index}_$count]
        set leaf [odb::dbNet_create $block wide_net_${index}_$count]
        set group [lrange $keyed $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach item $group {
            set iterm [lindex $item 3]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $leaf
            lassign [$iterm getAvgXY] - pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        [$buffer findITerm [lindex $::min_buffer 1]] connect $net
        [$buffer findITerm [lindex $::min_buffer 2]] connect $leaf
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
    puts "[$net getName]: [llength $loads] pins behind $count leaf buffers, [llength $buffers] buffers before"
}

set wide {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} {
            set driven 1
        }
    }
    if {!$driven && ![llength [$net getBTerms]]} continue
    lassign [net_loads $net] loads buffers
    if {[llength $loads] >= $wide_net_pins} {
        lappend wide [list [$net getName] $net $loads $buffers]
    }
}
set index 0
foreach item [lsort -index 0 $wide] {
    group_loads {*}[lrange $item 1 end] $index
    incr index
}

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence $setup_sequence

detailed_placement
optimize_mirroring
check_placement -verbose
fix_spares $metal_bits
puts "placement took [expr {[clock seconds] - $start}] s"

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/4_place.odb
