create_clock -name cclk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# scan shift, every clock gate open through its test enable
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source constraints/corr_tile_ports.sdc

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
