source flow/common.tcl

read_views slow
read_verilog $build/1_synth.v
link_design $design
read_constraints $sdc_func

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# netlist clean-up
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
remove_buffers

# scan flops
# scan_replace crashes once the power grid exists, so it runs here
scan_replace
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan
    } elseif {[$master findMTerm RESET_B] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        incr plain
    }
}
set summary [open $reports/2_floorplan_scan.txt w]
puts $summary "scan flops $scan, flops left without scan $plain"
close $summary

source $plan_script

source $platform_dir/tapcell.tcl

report_design_area
write_db $build/2_floorplan.odb
