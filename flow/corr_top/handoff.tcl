source flow/common.tcl

set handoff $::env(HANDOFF)
file mkdir $handoff

# abstract, netlist and constraints, without a corner
if {![info exists ::env(CORNER)]} {
    load_checkpoint final slow
    # the chip's router must reach every pin, so the abstract keeps the metal as drawn instead of one obstruction over
    # the whole outline on every layer
    write_abstract_lef $handoff/$design.lef
    write_verilog -remove_cells $fill_cells $handoff/$design.v

    source $platform_dir/setRC.tcl
    read_routed_parasitics $build/final.spef slow
    set ::clock_tree_built 1
    read_constraints $sdc_func
    write_sdc -no_timestamp $handoff/$design.sdc
    exit
}

# parasitics and timing model of one corner; with several loaded, every view would take the slow corner's clock to output
set name $::env(CORNER)
set corner [lindex [dict keys [dict filter $corners value $name]] 0]
load_checkpoint final $corner

set text [exec cat $build/final.spef]
set spef [open $handoff/${design}_$name.spef w]
puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_scale $corner] PF"]
close $spef

source $platform_dir/setRC.tcl
read_spef $handoff/${design}_$name.spef
set ::clock_tree_built 1

# write_timing_model would add the ports' driving cell to every arc, and would count the port load twice, in the
# reduced parasitics and again through the output table's index, so the view is read without either
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load ""
proc set_load {args} {}
read_constraints $sdc_func
write_timing_model -library_name ${design}_$name -cell_name $design $handoff/${design}_$name.lib
