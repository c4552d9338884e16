# metal fill
# a rectangle on one layer, in microns, for the fill's keep-out file
proc keepout_line {out layer box {grow 0.0}} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $layer \
        [expr {[ord::dbu_to_microns [$box xMin]] - $grow}] [expr {[ord::dbu_to_microns [$box yMin]] - $grow}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $grow}] [expr {[ord::dbu_to_microns [$box yMax]] + $grow}]]
}

# the level's supply pins on Metal5
proc supply_pin_boxes {} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "Metal5"} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

proc write_fill_keepouts {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set out [open $file w]

    # pins keep a track and the kit's fill space clear, for the wire that reaches them from outside
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                keepout_line $out [[$box getTechLayer] getName] $box 1.5
            }
        }
    }

    # macros: the tiles on every layer, the srams on the layers that they use
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$master getName]
        if {[dict exists $::fill_macro_layers $name]} {
            foreach layer [dict get $::fill_macro_layers $name] {
                keepout_line $out $layer [$inst getBBox] 1.0
            }
            # a macro's own fill comes within 1 um of its outline, so the top metals keep the whole fill space
            # (TM1Fil.b, TM2Fil.b) outside it
            if {"*" in [dict get $::fill_macro_layers $name]} {
                foreach layer {TopMetal1 TopMetal2} {
                    keepout_line $out $layer [$inst getBBox] 3.0
                }
            }
        }
    }

    # channels for the top's straps across the tile, and a fill lattice of the channels' pitch between them
    if {[info exists ::fill_strap_channels]} {
        foreach box [supply_pin_boxes] {
            keepout_line $out $::supply_pin_clear $box $::strap_fill_space
        }
        set die [$block getDieArea]
        set right [ord::dbu_to_microns [$die xMax]]
        set top [ord::dbu_to_microns [$die yMax]]
        dict for {layer channel} $::strap_channels {
            dict with channel {}
            set space $::strap_fill_space
            set band [expr {$pitch - $width - 2 * $space}]
            set piece [expr {min($band, 10.0)}]
            set start [expr {$edge + $width + $space + ($band - $piece) / 2}]
            if {$axis eq "x"} {
                puts $out [format "lattice %s %.3f 0 %.3f 13.0 %.3f 10.0" $layer $start $pitch $piece]
            } else {
                puts $out [format "lattice %s 0 %.3f 13.0 %.3f 10.0 %.3f" $layer $start $pitch $piece]
            }
            for {set at $edge} {$at < ($axis eq "x" ? $right : $top)} {set at [expr {$at + $pitch}]} {
                set low [expr {$at - $space}]
                set high [expr {$at + $width + $space}]
                if {$axis eq "x"} {
                    puts $out [format "%s %.3f 0 %.3f %.3f" $layer $low $high $top]
                } else {
                    puts $out [format "%s 0 %.3f %.3f %.3f" $layer $low $right $high]
                }
            }
        }
    }
    close $out
}

# fill of the routed layout: the layout as it stands is written and streamed, and flow/fill.py computes the pieces
# around its metal and the keep-outs; returns the file of fill rectangles
proc make_fill {prefix} {
    set block [ord::get_db_block]
    write_def $prefix.def
    write_fill_keepouts $prefix.keepout
    set cells [open $prefix.cells w]
    foreach inst [$block getInsts] {
        keepout_line $cells "" [$inst getBBox]
    }
    close $cells
    exec $::klayout_python {*}$::fill_stream --def $prefix.def --out $prefix.gds >$prefix.stream.log 2>@1
    set activ [expr {$::fill_activ ? [list --activ ${prefix}_activ.gds --cells $prefix.cells] : {}}]
    exec $::klayout_python flow/fill.py --gds $prefix.gds --def $prefix.def --top $::design --keepout $prefix.keepout \
        --clock-space $::fill_clock_space --scale {*}$::fill_scale --macros {*}[dict keys $::fill_macro_layers] {*}$activ \
        --out $prefix.fill >$prefix.fill.log 2>@1
    return $prefix.fill
}

# fill rectangles into the database as fill, or as grounded wires of VSS for extraction, since extract_parasitics
# reads no fill; grounded fill gives a little more capacitance than the floating fill that it stands for
proc read_fill {file as} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {$as eq "context"} {
        set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "$file: no layer $name"
        }
        if {$as eq "context"} {
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
        } else {
            odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
        }
        incr count
    }
    close $in
    puts "fill: $count rectangles read from $file as $as"
    return $count
}

# extraction drops the router's patches from the database in memory, so each eco round extracts a copy in a session of
# its own, with the fill that the copy would get
proc extract_copy {name} {
    write_db $::eco/$name.odb
    set log $::build/logs/final_eco_$name.extract.log
    if {[catch {exec env ODB=$::eco/$name.odb SPEF=$::eco/$name.spef FILL=$::eco/$name THREADS=$::env(THREADS) \
            SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
            >$log 2>@1} message]} {
        error "extraction of $name failed, see $log: $message"
    }
    read_routed_parasitics $::eco/$name.spef $::repair_corners
}
