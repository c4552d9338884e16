create_clock -name cclk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# scan logic held off in normal operation
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/corr_tile_ports.sdc

# scan chains
# timing keeps the scan data arcs whatever scan_en holds, so the chain from tile to tile is budgeted like the delay line
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
