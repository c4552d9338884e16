name,figure,value
corr_tile,bench_macs_per_cycle,768
corr_tile,cell_area_um2,403568
corr_tile,core_area_um2,697194
corr_tile,die_area_um2,712003
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.031077
corr_tile,period_ns,7.5
corr_tile,power_mw,29.8208
corr_tile,setup_slack_ns,0.362886
corr_tile,synth_cells,21200
corr_tile,timed_endpoints,21622
corr_tile,wire_length_um,798157
