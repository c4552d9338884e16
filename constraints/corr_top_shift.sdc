create_clock -name cclk -period 40.0 [get_ports cclk]
create_clock -name fclk -period 40.0 [get_ports fclk]

# scan mode on: every clock gate open through its test enable and every reset held off
set_case_analysis 1 [get_ports scan_mode]
# scan enable on: every flop shifts from its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/corr_top_common.sdc

# scan chains: 0 to 7 through the tiles, 8 the top on cclk, 9 the top on fclk
set_input_delay {*}$compute -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$compute -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[9]}]
