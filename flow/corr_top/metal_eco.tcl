# edit list
# the whole list is read before the database, so that a bad line stops the stage at once
set edit_file $::env(ECO_EDITS)
set forms {disconnect {INSTANCE PIN} connect {INSTANCE PIN NET (new:NAME for a new net)} swap {INSTANCE PIN PIN}}
set refused {add remove move resize}
set edits {}
set faults {}
set in [open $edit_file]
set number 0
while {[gets $in line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {$verb in $refused} {
        lappend faults "line $number: $verb changes a cell, and a metal-only change keeps every cell as it is"
    } elseif {![dict exists $forms $verb]} {
        lappend faults "line $number: unknown edit '$verb'"
    } elseif {[llength $words] != [dict get {disconnect 3 connect 4 swap 4} $verb]} {
        lappend faults "line $number: $verb takes [dict get $forms $verb]"
    } else {
        lappend edits [list $number {*}$words]
    }
}
close $in
if {![llength $edits] && ![llength $faults]} {
    lappend faults "no edit"
}
if {[llength $faults]} {
    error "metal eco: $edit_file has [llength $faults] faults\n[join $faults \n]"
}

# the eco never writes into the build that it starts from
set start $::env(ECO_START)
set activ $::env(ECO_ACTIV)
set build $::env(ECO_BUILD)
if {[file normalize $build] eq [file normalize [file dirname $start]]} {
    error "metal eco: $build holds the start database, and the eco writes into a build of its own"
}
source flow/common.tcl
source flow/fill.tcl
source flow/corr_top/route_round.tcl
source flow/corr_top/unrouted.tcl
set eco $build/eco
file mkdir $eco $build/logs

set times {}
set step_start [clock milliseconds]
proc lap {step} {
    set now [clock milliseconds]
    lappend ::times $step [expr {round(($now - $::step_start) / 1000.0)}]
    set ::step_start $now
}

# names as the netlist, the def or the database spell them
proc find_named {kind name} {
    set plain [string map {\\ {}} [regsub {^\\} $name {}]]
    foreach form [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set found [$::block find$kind $form]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# every net's wire as its encoding, to count the nets that the router changed
proc wiring {} {
    set found [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set words {}
        for {set index 0} {$index < [$wire count]} {incr index} {
            lappend words [$wire getOpcode $index] [$wire getData $index]
        }
        dict set found [$net getName] $words
    }
    return $found
}

read_db $start
setup_routing
set block [ord::get_db_block]
set cells_before [cell_places]
set wiring_before [wiring]

# the start's metal fill comes off, to be made again around the new wires
set fill_before [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict set fill_before "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
    odb::dbFill_destroy $fill
}
lap load

# names of the list
set new_nets {}
foreach edit $edits {
    lassign $edit number verb name pin other
    set inst [find_named Inst $name]
    if {$inst eq "NULL"} {
        lappend faults "line $number: no instance $name"
        continue
    }
    set pins [expr {$verb eq "swap" ? [list $pin $other] : [list $pin]}]
    foreach each $pins {
        set iterm [$inst findITerm $each]
        if {$iterm eq "NULL"} {
            lappend faults "line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin $each"
        } elseif {[$iterm getSigType] in {POWER GROUND}} {
            lappend faults "line $number: [$inst getName]/$each is a supply pin"
        } elseif {$verb eq "swap" && ![$iterm isInputSignal]} {
            lappend faults "line $number: [$inst getName]/$each is no input, and only like input pins are swapped"
        }
    }
    if {$verb ne "connect"} continue
    if {[string match new:* $other]} {
        set net_name [string range $other 4 end]
        if {$net_name eq "" || [find_named Net $net_name] ne "NULL" || $net_name in $new_nets} {
            lappend faults "line $number: new:$net_name names a net that exists"
        }
        lappend new_nets $net_name
    } elseif {$other ni $new_nets} {
        set net [find_named Net $other]
        if {$net eq "NULL"} {
            lappend faults "line $number: no net $other (a new net is written new:NAME where it is first named)"
        } elseif {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            lappend faults "line $number: $other is a supply or special net, which tie cells serve instead"
        }
    }
}
if {[llength $faults]} {
    error "metal eco: $edit_file has [llength $faults] faults\n[join $faults \n]"
}

# edits
# the spares, their holding ties and nets are dont_touch, which odb enforces on every connection (ODB-0370, 0372 and
# 0373), so the flag is lifted for the edits and set again after them
proc lift {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}

global_route -start_incremental
set touched {}
set applied {}
set lifted {}
foreach edit $edits {
    lassign $edit number verb name pin other
    set inst [find_named Inst $name]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lift $inst
    lift $net
    set where "line $number: [$inst getName]/$pin"
    switch $verb {
        disconnect {
            if {$net eq "NULL"} {
                lappend faults "$where is open already"
                continue
            }
            $iterm disconnect
            lappend touched [$net getName]
            lappend applied "$where off [$net getName]"
        }
        connect {
            if {$net ne "NULL"} {
                lappend faults "$where is on [$net getName] already, so it needs a disconnect first"
                continue
            }
            if {[string match new:* $other]} {
                set net [odb::dbNet_create $block [string range $other 4 end]]
            } else {
                set net [find_named Net $other]
            }
            if {[$iterm isOutputSignal] && [driver $net] ne ""} {
                lappend faults "$where would be a second driver of [$net getName], which [driver $net] drives"
                continue
            }
            lift $net
            $iterm connect $net
            lappend touched [$net getName]
            lappend applied "$where on [$net getName]"
        }
        swap {
            set second [$inst findITerm $other]
            set other_net [$second getNet]
            if {$net eq "NULL" || $other_net eq "NULL"} {
                lappend faults "$where and $other are not both connected"
                continue
            }
            lift $other_net
            $iterm disconnect
            $second disconnect
            $iterm connect $other_net
            $second connect $net
            lappend touched [$net getName] [$other_net getName]
            lappend applied "$where on [$other_net getName], $other on [$net getName]"
        }
    }
}
set lifted_names [lsort -unique [lmap object $lifted {$object getName}]]
foreach object $lifted {
    $object setDoNotTouch 1
}
if {[llength $faults]} {
    error "metal eco: [llength $faults] edits can't be made\n[join $faults \n]"
}

# touched nets lose their wires; one left with its driver alone goes, so that the driver's output is open as a
# spare's is, and one left with loads and no driver is refused
set rerouted {}
set removed {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set source [driver $net]
    if {$source eq "" && $pins} {
        lappend faults "net $name has loads and no driver"
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$pins <= 1 && ![llength [$net getBTerms]]} {
        set held [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} continue
            $inst setDoNotTouch 0
            set inst
        }]
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        lappend removed $name
    } else {
        lappend rerouted $name
    }
}
if {[llength $faults]} {
    error "metal eco: [join $faults {, }]"
}
puts "metal eco: [llength $applied] edits, [llength $rerouted] nets to route again: [lrange $rerouted 0 9]"
lap edits

global_route -end_incremental -allow_congestion -congestion_report_file $reports/metal_eco_congestion.rpt
lap global_route

# route and antennas
# diodes are cells, so antennas are repaired with jumpers alone, and only after the detailed route: run on the global
# route, repair_antennas left wires of its own on the two nets of a pin swap, which the global router had kept on
# their guides, and the detailed router then took them for routed and left them open
set route_args [list -output_drc $reports/metal_eco_drc.rpt -droute_end_iter 20 -verbose 1]
file delete $reports/metal_eco_drc.rpt
set repairs 0
while 1 {
    route_round
    set antennas [check_antennas -report_file $reports/metal_eco_antennas.rpt]
    if {!$antennas || $repairs == 2} break
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -allow_congestion -jumper_only
    incr repairs
}
if {$antennas} {
    error "metal eco: $antennas antenna nets after $repairs repairs with jumpers, see $reports/metal_eco_antennas.rpt"
}
if {![file exists $reports/metal_eco_drc.rpt]} {
    error "metal eco: the router wrote no marker report"
}
set in [open $reports/metal_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if {$markers} {
    error "metal eco: $markers drc markers after the route, see $reports/metal_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "metal eco: unrouted nets remain: [lrange [unrouted_nets] 0 9]"
}
lap detailed_route

# cells and wires against the start
set cells_after [cell_places]
set added [llength [lmap name [dict keys $cells_after] {if {[dict exists $cells_before $name]} continue; set name}]]
set gone [llength [lmap name [dict keys $cells_before] {if {[dict exists $cells_after $name]} continue; set name}]]
set moved 0
set resized 0
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} continue
    set now [dict get $cells_after $name]
    incr resized [expr {[lindex $now 0] ne [lindex $place 0]}]
    incr moved [expr {[lrange $now 1 2] ne [lrange $place 1 2]}]
}
if {$added || $gone || $moved || $resized} {
    error "metal eco: cells changed ($added added, $gone removed, $moved moved, $resized resized)"
}
set wiring_after [wiring]
set changed {}
dict for {name words} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $words} {
        lappend changed $name
    }
}
set others [lmap name $changed {if {$name in $rerouted} continue; set name}]

# metal fill
# the front end keeps the start's Activ and GatPoly fill, which no metal edit moves
set fill_activ 0
set fill_file [make_fill $eco/metal_eco]
lap fill

write_db $eco/metal_eco.odb
set log $build/logs/metal_eco.extract.log
if {[catch {exec env ODB=$eco/metal_eco.odb FILL=$fill_file SPEF=$eco/metal_eco.spef ECO_BUILD=$build \
        THREADS=$::env(THREADS) SETTINGS=$::env(SETTINGS) openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        flow/corr_top/metal_eco_extract.tcl >$log 2>@1} message]} {
    error "metal eco: extraction failed, see $log: $message"
}
lap extraction

# setup at the slow corner and hold at the fast corner, each corner and mode in a session of its own
set sessions {}
foreach {corner mode} {slow func slow shift fast func fast shift} {
    set log $build/logs/metal_eco.timing_${corner}_$mode.log
    set command [list env CORNER=$corner MODE=$mode openroad -no_init -no_splash -threads 2 -exit flow/corr_top/metal_eco_timing.tcl]
    lappend sessions $corner $mode $log [open "|$command >& $log" w]
}
set timing {}
foreach {corner mode log channel} $sessions {
    catch {close $channel}
    if {![regexp -line {^RESULT (\S+) (\S+)$} [exec cat $log] -> slack negative]} {
        lappend faults "timing at the $corner corner in $mode mode: no result, see $log"
        continue
    }
    lappend timing [list $corner $mode $slack $negative]
    if {$slack < 0} {
        lappend faults "[dict get {slow setup fast hold} $corner] slack $slack ns at the $corner corner in $mode mode, see $reports/metal_eco_${mode}_$corner.rpt"
    }
}
if {[llength $faults]} {
    error "metal eco: [join $faults {, }]"
}
lap timing

read_fill $fill_file fill
set fill_after [dict create]
foreach fill [$block getFills] {
    set box [$fill getRect]
    dict set fill_after "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
}
set fill_counts [dict create]
foreach {side shapes other} [list start $fill_before $fill_after now $fill_after $fill_before] {
    dict for {shape -} $shapes {
        set layer [lindex $shape 0]
        dict incr fill_counts "$layer $side"
        if {![dict exists $other $shape]} {
            dict incr fill_counts "$layer [expr {$side eq "start" ? "removed" : "added"}]"
        }
    }
}

# copies get the time of writing, since file copy keeps the source's and make would take them as stale
file copy -force $activ $build/final_activ.gds
file mtime $build/final_activ.gds [clock seconds]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
file copy -force $eco/metal_eco.spef $build/final.spef
file mtime $build/final.spef [clock seconds]
lap write

# report
set out [open $reports/metal_eco.rpt w]
puts $out "start      $start"
puts $out "edit list  $edit_file"
puts $out ""
puts $out "edits applied: [llength $applied]"
foreach line $applied {
    puts $out "  $line"
}
puts $out ""
puts $out "nets rerouted: [llength $rerouted] ([join $rerouted { }])"
puts $out "nets removed, their drivers left open: [llength $removed] ([join $removed { }])"
puts $out "dont_touch lifted for the edits: [llength $lifted_names] ([join $lifted_names { }])"
puts $out "nets with new wiring: [llength $changed], of which [llength $others] were not edited ([join [lrange $others 0 19] { }])"
puts $out "antenna nets: $antennas after $repairs repairs with jumpers"
puts $out "drc markers: $markers"
puts $out "cells added: $added"
puts $out "cells removed: $gone"
puts $out "cells moved: $moved"
puts $out "cells resized: $resized"
puts $out ""
puts $out [format "%-8s %-6s %-6s %10s %14s" corner mode check "worst ns" "negative ns"]
foreach row $timing {
    lassign $row corner mode slack negative
    puts $out [format "%-8s %-6s %-6s %10.3f %14.3f" $corner $mode [dict get {slow setup fast hold} $corner] $slack $negative]
}
puts $out ""
puts $out [format "%-10s %8s %8s %8s %8s" layer start now removed added]
foreach layer [lsort -unique [lmap key [dict keys $fill_counts] {lindex $key 0}]] {
    set row [lmap side {start now removed added} {
        expr {[dict exists $fill_counts "$layer $side"] ? [dict get $fill_counts "$layer $side"] : 0}
    }]
    puts $out [format "%-10s %8d %8d %8d %8d" $layer {*}$row]
}
puts $out ""
puts $out [format "%-16s %8s" step seconds]
set total 0
foreach {step seconds} $times {
    puts $out [format "%-16s %8d" $step $seconds]
    incr total $seconds
}
puts $out [format "%-16s %8d" total $total]
close $out
puts [exec cat $reports/metal_eco.rpt]
