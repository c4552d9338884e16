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

if {![info exists ::env(CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

if {$stage ni $pre_cts_stages} {
    set ::clock_tree_built 1
}

# write_timing_model would add the ports' driving cell to every arc, so the views are read without it
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$name -cell_name $design $views/${design}_$name.lib
