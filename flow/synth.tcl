yosys -import

source flow/kit.tcl
source $::env(SETTINGS)

# a layout whose settings give base defines is synthesized with them, and SYNTH_CURRENT names the folder of a
# synthesis without them, the current release that a metal-only change of that layout is proved against
set build build/$design
set define_args {}
if {[info exists ::env(SYNTH_CURRENT)]} {
    set build $::env(SYNTH_CURRENT)
} elseif {[info exists base_defines]} {
    foreach define $base_defines {
        lappend define_args -D $define
    }
}
file mkdir $build/reports

set libs [list [cell_lib slow] {*}[dict get $extra_libs slow]]
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# cells and macros as black boxes
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$define_args {*}$rtl_files
hierarchy -check -top $design

# the rtl instantiates its clock gates and the revision's tie cells, and nothing may remove them
setattr -set keep 1 t:sg13g2_slgcp_1 t:sg13g2_tiehi t:sg13g2_tielo

synth -top $design -flatten -run :fine
synth -top $design -run fine:
renames -wire
opt -purge

techmap -map $platform_dir/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

abc -D $synth_period_ps -script $abc_script {*}$lib_args {*}$dont_use_args -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $build/reports/1_synth_check.txt check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args

# cell counts with and without the buffers that floorplan removes
set counts [open $build/reports/1_synth_counts.txt w]
foreach {name selection} {cells t:* buffers t:sg13g2_buf_* flops t:sg13g2_*df* clock_gates t:sg13g2_slgcp_1} {
    regexp {\d+} [tee -q -s result.string select -count $selection] count
    puts $counts "$name $count"
}
close $counts

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
