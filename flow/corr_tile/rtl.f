rtl/corr_pkg.sv
rtl/corr_clock_gate.sv
rtl/corr_delay_line.sv
rtl/corr_lag.sv
rtl/corr_dump.sv
rtl/corr_tile.sv
