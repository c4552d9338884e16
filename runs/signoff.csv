name,figure,value
corr_tile,cell_area_um2,401429
corr_tile,core_area_um2,697194
corr_tile,die_area_um2,712003
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.033411
corr_tile,period_ns,7.5
corr_tile,power_mw,28.078
corr_tile,setup_slack_ns,0.436863
corr_tile,synth_cells,21159
corr_tile,timed_endpoints,21238
corr_tile,wire_length_um,823807
corr_top,bench_macs_per_cycle,768
corr_top,cell_area_um2,493314
corr_top,core_area_um2,5.86892e+06
corr_top,die_area_um2,6.07214e+06
corr_top,excepted_endpoints,382
corr_top,exceptions,20
corr_top,hold_slack_ns,0.043735
corr_top,max_delays_ns,7.5
corr_top,period_ns,7.5
corr_top,power_mw,225.64
corr_top,setup_slack_ns,0.226848
corr_top,synth_cells,15482
corr_top,timed_endpoints,23022
corr_top,wire_length_um,1.9661e+06
corr_top_eco,bench_macs_per_cycle,768
corr_top_eco,cell_area_um2,450332
corr_top_eco,core_area_um2,5.82602e+06
corr_top_eco,die_area_um2,6.02848e+06
corr_top_eco,excepted_endpoints,382
corr_top_eco,exceptions,24
corr_top_eco,hold_slack_ns,0.039061
corr_top_eco,max_delays_ns,7.5
corr_top_eco,period_ns,7.5
corr_top_eco,power_mw,232.035
corr_top_eco,setup_slack_ns,0.087337
corr_top_eco,synth_cells,13729
corr_top_eco,timed_endpoints,22998
corr_top_eco,wire_length_um,1.86194e+06
