source constraints/corr_top_shift.sdc

# BIST status: the macros' BIST_EN as a level into a two-stage fabric synchronizer, which the metal-only change of
# release 1.4 builds from the spare flops of the fabric synchronizers' cluster
set_max_delay 7.5 -ignore_clock_latency -to [get_pins {spare_fabric_sync_dfr_0/D}]
set_false_path -hold -to [get_pins {spare_fabric_sync_dfr_0/D}]
