source flow/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# boxes to draw, by kind, in microns
set boxes [open $build/$stage.boxes w]
proc box {kind rect} {
    puts $::boxes "$kind [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
        [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]"
}
box die [$block getDieArea]
foreach blockage [$block getBlockages] {
    box keep_out [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        box tile [$inst getBBox]
    } elseif {[$master isBlock]} {
        box sram [$inst getBBox]
    } elseif {[$master isSequential]} {
        box flop [$inst getBBox]
    } else {
        box cell [$inst getBBox]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                box [[$wire getTechLayer] getName] $wire
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        box pin [$pin getBBox]
    }
}
close $boxes

exec $::env(KLAYOUT) -zz -r flow/corr_top/picture.py -rd boxes=$build/$stage.boxes -rd image=$reports/placed.png
