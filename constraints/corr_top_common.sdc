set_clock_uncertainty -setup 0.225 [get_clocks cclk]
set_clock_uncertainty -setup 0.6 [get_clocks fclk]
set_clock_uncertainty -hold 0.05 [get_clocks {cclk fclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# drive and load at the macro edge: chip-level repeaters, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival cclk]
set fabric [at_mean_arrival fclk]

# samples and timing strobes
set_input_delay {*}$compute -max 3.0 [get_ports {smp_*}]
set_input_delay {*}$compute -min 0.0 [get_ports {smp_*}]
set_input_delay {*}$compute -max 3.4 [get_ports {tstb_*}]
set_input_delay {*}$compute -min 0.0 [get_ports {tstb_*}]

# bist port
set_input_delay {*}$compute -max 3.0 [get_ports {bist_en bist_sel[*] bist_?_?en bist_?_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$compute -min 0.0 [get_ports {bist_en bist_sel[*] bist_?_?en bist_?_addr[*] bist_din[*] bist_bm[*]}]
set_output_delay {*}$compute -max 3.0 [get_ports {bist_?_dout[*]}]
set_output_delay {*}$compute -min 0.0 [get_ports {bist_?_dout[*]}]

# ahb-lite slave and interrupt
set_input_delay {*}$fabric -max 10.0 [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HBURST[*] HPROT[*] HWDATA[*] HREADY}]
set_input_delay {*}$fabric -min 0.0 [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HBURST[*] HPROT[*] HWDATA[*] HREADY}]
set_output_delay {*}$fabric -max 9.0 [get_ports {HRDATA[*] HREADYOUT HRESP irq}]
set_output_delay {*}$fabric -min 0.0 [get_ports {HRDATA[*] HREADYOUT HRESP irq}]

# resets
set_input_delay {*}$compute 0.0 [get_ports crst_n]
set_input_delay {*}$fabric 0.0 [get_ports frst_n]
# both resets are asserted asynchronously, so only their delay to the synchronizers is bounded
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {crst_n frst_n}]
set_false_path -hold -from [get_ports {crst_n frst_n}]

# crossings between cclk and fclk
# each is bounded by one compute period, the shorter of the two, so that a change reaches its synchronizer within
# one cycle of either clock, and has no hold check because the clocks have no phase relation

# reset copies: a level into a two-stage synchronizer of the other domain
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_c_reset_sync.stage[0]*/D u_f_reset_sync.stage[0]*/D}]
set_false_path -hold -to [get_pins {u_c_reset_sync.stage[0]*/D u_f_reset_sync.stage[0]*/D}]

# configuration handshake: request and acknowledge are levels held until the other side answers
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_cfg_xfer.u_req_sync.stage[0]*/D u_cfg_xfer.u_ack_sync.stage[0]*/D}]
set_false_path -hold -to [get_pins {u_cfg_xfer.u_req_sync.stage[0]*/D u_cfg_xfer.u_ack_sync.stage[0]*/D}]
# configuration word: loaded only at a launch and never reset, so it stands from before the request until the acknowledge
# returns, also through a fabric reset, and is captured on the synchronized request
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_cfg_xfer.held[*]*}] -to [get_cells {u_cfg_xfer.cfg_c[*]*}]
set_false_path -hold -from [get_cells {u_cfg_xfer.held[*]*}] -to [get_cells {u_cfg_xfer.cfg_c[*]*}]

# events: a toggle that changes at most once every eight source cycles
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_done_sync.u_sync.stage[0]*/D u_overrun_sync.u_sync.stage[0]*/D u_bist_sync.u_sync.stage[0]*/D}]
set_false_path -hold -to [get_pins {u_done_sync.u_sync.stage[0]*/D u_overrun_sync.u_sync.stage[0]*/D u_bist_sync.u_sync.stage[0]*/D}]

# status levels: run, delivering and the macros' BIST_EN, read by the fabric as levels
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_running_sync.stage[0]*/D u_delivering_sync.stage[0]*/D u_bist_active_sync.stage[0]*/D}]
set_false_path -hold -to [get_pins {u_running_sync.stage[0]*/D u_delivering_sync.stage[0]*/D u_bist_active_sync.stage[0]*/D}]

# fifo pointers: gray coded, one bit changes a cycle, and the bound keeps the bits within one compute period of each other
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {u_fifo.g_wr_ptr_sync[*].u_sync.stage[0]*/D u_fifo.g_rd_ptr_sync[*].u_sync.stage[0]*/D}]
set_false_path -hold -to [get_pins {u_fifo.g_wr_ptr_sync[*].u_sync.stage[0]*/D u_fifo.g_rd_ptr_sync[*].u_sync.stage[0]*/D}]
# fifo storage: an entry is read only after the write pointer that covers it has passed four fabric stages
set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_fifo.g_entry[*].word[*]*}] -to [get_cells {u_fifo.rd_data[*]*}]
set_false_path -hold -from [get_cells {u_fifo.g_entry[*].word[*]*}] -to [get_cells {u_fifo.rd_data[*]*}]
