set design corr_tile

# synthesis
set rtl_files {}
foreach line [split [string trim [exec cat flow/corr_tile/rtl.f]] "\n"] {
    lappend rtl_files [string trim $line]
}
set extra_lefs {}
set extra_libs {slow {} typ {} fast {}}
set synth_period_ps 7500

# constraints
set sdc_func constraints/corr_tile_func.sdc
set sdc_shift constraints/corr_tile_shift.sdc

# floorplan
# 1501 sites by 256 rows, with one row and ten sites of margin
set die_area {0 0 730.08 975.24}
set core_area {4.8 3.78 725.28 971.46}
set plan_script flow/corr_tile/plan.tcl

# power grid
set grid_script flow/corr_tile/grid.tcl
set supply_nets {VDD VSS}
set supply_voltages {VDD 1.2 VSS 0.0}
set ir_drop_limit_pct 1.5
set ir_input_activity 0.2

# placement
# metal1 carries the rails and the cell pins, so signal routing starts on metal2
set signal_layers {Metal2 Metal4}
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set place_density 0.65
# placed timing reads optimistic against routed timing, so repair aims 0.3 ns above zero
set setup_margin 0.3
# nets of this many pins or more (reset, scan enable, the lags' load lines) get their leaf buffers by location
# before repair_design
set wide_net_pins 400

# scan
set scan_chains 4
set scan_column_width 27.0
set free_scan_ports {scan_en scan_mode}

# spare cells: a cluster for each pair of lags, and one beside the dump port and each delay-line port
set spare_clusters {}
for {set lag 0} {$lag < 32} {incr lag 2} {
    lappend spare_clusters lag[format %02d $lag] [list [format {g_lag\[%d\].*} $lag] [format {g_lag\[%d\].*} [expr {$lag + 1}]]]
}
lappend spare_clusters dump {ports dump_*} dly_in {ports dly_in_*} dly_out {ports dly_out_*}
set metal_bits {}

# clock tree
# the library's fanout limit of 8 holds on clock nets too
# buf_2 throughout keeps the tree to about 6,500 um2, where buf_4 trunks took 9,000 and the default buf_8 tree 24,000
set cts_cluster_size 8
set cts_cluster_diameter 200
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2}
set cts_leaf_buffer sg13g2_buf_2
# subtrees that end more than the window before the latest register take delay buffers, one a round; routing and fill
# widened the spread by 0.14 to 0.21 ns over the placement estimate (0.352 ns after a window of 0.15 ns), so the
# window leaves that below the limit of 0.3 ns
set cts_balance_window 0.05
set cts_balance_rounds 8
# a buf_1 in front of one pin adds up to 0.1 ns at the slow corner
set cts_delay_buffer sg13g2_buf_1
set cts_delay_step 0.10
set cts_leaf_slew 0.18
set cts_leaf_upsize sg13g2_buf_4

# timing repair
set repair_corners {slow fast}
set setup_sequence "unbuffer,sizeup,swap,buffer,clone"
set cts_setup_margin 0.3
set route_setup_margin 0.0
# the sign-off, which reads no fill, found hold 0.03 ns lower than the eco's extraction with fill did on the tile of
# run tile_fill1, so the repair aims 0.06 ns above zero
set hold_margin 0.06
# hold misses here are tens of picoseconds, which a buf_1 covers at less than half the area of a delay cell
set hold_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# routing
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# up to two decaps in each run of fill of nine sites or more, for Activ density (plan, Density)
set decap_cell sg13g2_decap_8
set decap_guard sg13g2_fill_1
set decaps_per_run 2

# eco on the routed database
set eco_rounds 3

# metal fill, which every eco round's extraction sees and the final database keeps
source flow/strap_channels.tcl
set fill_strap_channels 1
set fill_stream flow/stream.py
set fill_activ 0
set fill_macro_layers {}
# clock wires keep 1 um of space to fill on their own layer, and their footprint on the layers beside them
set fill_clock_space 1.0
# Metal4 and Metal5 carry little routing, so their pieces are smaller, to stay under the kit's Mn.k of 60%
set fill_scale {Metal4=0.8 Metal5=0.75}

# targets held by the check script
set utilization_limit 58.0
set pin_sides {
    clk south Metal2
    rst_n south Metal2
    step_load south Metal2
    cross_en south Metal2
    bc_* south Metal2
    dump_* south Metal2
    scan_* south Metal2
    dly_in_* west Metal3
    dly_out_* east Metal3
}
