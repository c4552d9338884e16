create_clock -name cclk -period 7.5 [get_ports cclk]
create_clock -name fclk -period 20.0 [get_ports fclk]

# scan mode off, so resets and clock gates work as in operation
set_case_analysis 0 [get_ports scan_mode]
# scan enable off, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/corr_top_common.sdc

# scan chains, idle in this mode, with a budget that fits the functional clocks
set_input_delay {*}$compute -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$compute -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$fabric -max 2.0 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[9]}]
