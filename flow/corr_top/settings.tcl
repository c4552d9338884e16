set design corr_top

# macros
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set tile_master corr_tile

# the tile's own views once its flow has written them, a placeholder of the planned size until then
if {[file exists build/corr_tile/views/corr_tile.lef]} {
    set tile_views build/corr_tile/views/corr_tile
} else {
    set tile_views build/corr_top/tile_placeholder
}

set extra_lefs [list $sram_dir/lef/$sram_master.lef $tile_views.lef]
set extra_libs {}
foreach corner {slow typ fast} {
    dict set extra_libs $corner [list \
        $sram_dir/lib/${sram_master}_[dict get $sram_views $corner].lib \
        ${tile_views}_[dict get $corners $corner].lib]
}

# synthesis
# the tile is a hardened block, so the top reads its liberty view and none of its rtl
set rtl_files {}
foreach file [lsort [glob rtl/corr_*.sv]] {
    if {[file tail $file] ni {corr_tile.sv corr_lag.sv corr_dump.sv corr_delay_line.sv}} {
        lappend rtl_files $file
    }
}
set rtl_files [linsert [lsearch -all -inline -not $rtl_files rtl/corr_pkg.sv] 0 rtl/corr_pkg.sv]
set synth_period_ps 7500

# constraints
set sdc_func constraints/corr_top_func.sdc
set sdc_shift constraints/corr_top_shift.sdc
# a metal-only change brings the constraints of the cells that it joins
if {[info exists ::env(ECO_SDC_FUNC)]} {
    set sdc_func $::env(ECO_SDC_FUNC)
    set sdc_shift $::env(ECO_SDC_SHIFT)
}

# floorplan
set edge_space 20.16
set tile_channel 39.84
# each sram row lies against its tile row, with its pins towards the one engine strip between the rows, so that only
# the tiles' spine pins cross a row, through the gaps between srams that line up with the tile channels and the ends;
# the space between tile and sram row is kept for those pins, since at 7.56 um, two halos, global routing overflowed at
# the gaps' mouths
set tile_sram_space 11.34
# strip height for the specification's 52% of the free area: the routed cells of run top_rebuild13 (476,324 um2) and
# the diodes at the macros (2,594 in placement trial top_diodes1, 14,120 um2) would take 54.5% beside a strip of
# 321.30 um, and four rows more bring them to about 52.5% in a die of 6,072,137 um2
set strip_height 336.42
set macro_halo 3.78
set pin_layer Metal3
set pin_sides {
    smp_* west
    cclk west
    crst_n west
    * east
}

# power grid
set grid_script flow/corr_top/grid.tcl
set supply_nets {VDD VSS}
set strap_width 4.0
# the TopMetal1 columns take their pitch and offset from the channels in the tiles' fill
source flow/strap_channels.tcl
set row_pitch 50.4
set row_offset 6.6
set ring_width 4.0
set ring_spacing 2.0
set ring_offset 4.0
set sram_strap_width 2.0
set sram_strap_pitch 20.16

# placement
set signal_layers {Metal2 Metal5}
# the tiles' spine pins gather at the gaps' mouths, where the first global route of this floorplan left its only
# overflow, so every layer keeps most of its tracks
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.05 Metal5 0.05}
set place_density 0.60
# the first detailed routes stalled at a few hundred markers, most of them in 100 um squares at the east ends of the
# strips where up to 60 trim buffers of one clock group stood on one pin; two sites of padding beside every buffer
# spread such piles, while padding every cell crowded the strips and left global routing with overflow at 50 rounds
set place_padding 0
set clock_padding 2
set utilization_target 52.0
# left for the clock tree, the hold buffers at the SRAM inputs and the repair after the tree
set utilization_margin 4.0
set unset_case_ports {scan_en scan_mode}
set scan_chains {cclk 8 fclk 9}
# no chain ends on a register that takes data from the other domain: a synchronizer's first stage, or the
# configuration that the compute side takes over from the fabric
set scan_end_excluded {*.stage\\[0\\]* u_cfg_xfer.cfg_c*}
# the eight chains through the tiles take a share of the top's compute flops, so that the nine compute chains are
# about equally long; the fabric chain stays apart
set scan_shared {cclk {0 1 2 3 4 5 6 7}}
set scan_tile_netlist build/corr_tile/1_synth.v
set scan_column_width 27.0
set setup_margin 0.0
# the detailed route and extraction took 0.57 ns from the slow corner's setup slack on run top_rebuild2 (0.00 ns on
# global-route parasitics after the route stage's repair, -0.568 ns in the eco's first round), on a 40-gate adder in
# the engines, so the route stage repairs setup with that much margin
set route_setup_margin 0.3

# spare cells: clusters at the feeders, beside each lane's engine and SRAM port, and at the units of the east end
set spare_clusters {
    feeder_lsb {u_feeder_lsb.*}
    feeder_usb {u_feeder_usb.*}
    lane0 {g_lane\\[0\\].u_engine.* g_lane\\[0\\].u_sram.*}
    lane1 {g_lane\\[1\\].u_engine.* g_lane\\[1\\].u_sram.*}
    lane2 {g_lane\\[2\\].u_engine.* g_lane\\[2\\].u_sram.*}
    lane3 {g_lane\\[3\\].u_engine.* g_lane\\[3\\].u_sram.*}
    lane4 {g_lane\\[4\\].u_engine.* g_lane\\[4\\].u_sram.*}
    lane5 {g_lane\\[5\\].u_engine.* g_lane\\[5\\].u_sram.*}
    timer {u_timer.*}
    readout {u_readout.*}
    bist {u_bist.*}
    fifo {u_fifo.*}
    cfg_xfer {u_cfg_xfer.*}
    ahb {u_ahb.*}
    stream_read {u_ahb.index* u_fifo.rd_*}
    fabric_sync {u_done_sync.* u_overrun_sync.* u_bist_sync.* u_delivering_sync.* u_running_sync.*}
}
# the revision's tie cells, each with a spare tie of the other value
set metal_bits {u_ahb.u_revision.g_bit*}

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 40
set cts_buffer_distance 100
set cts_extra_options {}
set clock_gate {sg13g2_slgcp_1 CLK}
set trim_buffer sg13g2_buf_2
set trim_step 0.12
set trim_rounds 4
set trim_window 0.35
# the buffer in front of a leaf drives all of its registers, so it is as strong as the leaf buffer
set tail_trim_buffer sg13g2_buf_8
set hold_margin 0.05
set repair_corners {slow fast}
# tile clock pins
# the tile's insertion moves by 0.1 ns over the range of edges seen at its pins, so every pin is held to one edge at
# the slow corner by the size of its own driver, and trimmed ahead of that driver in steps that leave the edge alone
set tile_pin_transition 0.15
set tile_pin_transition_margin 0.02
set tile_pin_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tile_trim_buffer sg13g2_buf_2
set tile_trim_delay 0.13
# resizing the buffer next to a pin's driver moves the pin by 0.01 to 0.08 ns a size and its edge by 1 ps at most
set tile_trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tile_trim_step 0.05
set tile_trim_names {^(clkbuf_trim_|clkbuf_tile_|eco_trim_|eco_tile_|finish_trim|tile_trim_|tile_drive_)}

# routing
# the tile channels carry wires this far from the spine edge, past the delay-line pins
set channel_route_reach 60.0
set antenna_diode sg13g2_antennanp
set antenna_diode_pin A
set antenna_ratio_margin 30
# the router stalled at 263 markers from its 8th iteration, and the rounds after it take 7 minutes each
set route_iterations 12
# plain fill only, since decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal fill, which every eco round's extraction sees and the final database keeps
# the tiles hold their own fill, and the srams keep Metal1 to Metal4 and their front end
set fill_stream [list flow/corr_top/stream.py --gds build/corr_tile/final.gds \
    $sram_dir/gds/$sram_master.gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
set fill_activ 1
set fill_macro_layers [list $tile_master {*} $sram_master {Metal1 Metal2 Metal3 Metal4}]
set fill_clock_space 1.0
set fill_scale {Metal4=0.8 Metal5=0.75}

# eco
# the clock and electrical edits while they are needed (two rounds), then the tile take-back, then the repairs, each
# round routed and extracted before the next; each round runs the router's passes over the whole die again (3 to 17
# minutes at 8 threads)
set eco_rounds 4
# the buffer that an SRAM output drives a long read-data net through (64 fF at the pin)
set electrical_buffer sg13g2_buf_4
