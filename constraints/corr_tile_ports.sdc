set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# drive and load at the tile edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# a channel of at most 40 um and the input buffer of the neighbouring tile
set_load 0.015 [get_ports {dly_out_*}]
# up to 200 um of wire and the input of the engine or the next tile
set_load 0.04 [get_ports {dump_* scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival cclk]

# broadcast and step control
# up to 2.2 mm from the feeder or timer register: 1.7 ns of clock to output and repeaters at slow, and 0.6 ns of skew
set_input_delay {*}$outside -max 3.0 [get_ports {bc_* step_load cross_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_* step_load cross_en}]

# reset
# the tile reset register is no farther away than the timer, and the tree inside keeps the larger share for recovery
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# delay line
# 4.0 ns each way leaves 3.275 ns inside each tile and 0.725 ns for the channel and the skew between neighbours
set_input_delay {*}$outside -max 4.0 [get_ports {dly_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {dly_in_*}]
set_output_delay {*}$outside -max 4.0 [get_ports {dly_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dly_out_*}]

# dump bus
# straight across the engine strip: 0.2 ns of wire, 0.4 ns of setup and 0.6 ns of skew, the rest kept for the engine
set_output_delay {*}$outside -max 3.0 [get_ports {dump_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dump_*}]
