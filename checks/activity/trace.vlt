`verilator_config

// tracing the testbench's own tasks trips an internal error in this verilator, and the
// memory array and cell internals only grow the file
tracing_off -file "tb/*"
tracing_off -file "*/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
tracing_off -file "*/sg13g2_stdcell.v"
tracing_off -file "*/sg13g2_udp.v"

// the design's ports alias testbench variables that only one task writes, and localizing
// those in the trace is the same internal error, so the testbench keeps them public
public -module "corr_tb" -var "*"
