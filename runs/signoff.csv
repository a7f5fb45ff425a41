name,figure,value
xtc_tile,bench_msps,800
xtc_tile,bench_traffic_end_ns,82013
xtc_tile,bench_traffic_start_ns,18638
xtc_tile,cell_area_um2,362617
xtc_tile,core_area_um2,627547
xtc_tile,die_area_um2,641118
xtc_tile,excepted_endpoints,0
xtc_tile,exceptions,4
xtc_tile,hold_slack_ns,0.0524
xtc_tile,period_ns,7.5
xtc_tile,power_mw,26.7875
xtc_tile,setup_slack_ns,0.056576
xtc_tile,synth_cells,18365
xtc_tile,timed_endpoints,10856
xtc_tile,wire_length_um,1.89941e+06
xtc_top,bench_msps,800
xtc_top,bench_traffic_end_ns,82013
xtc_top,bench_traffic_start_ns,18638
xtc_top,cell_area_um2,464056
xtc_top,core_area_um2,6.79754e+06
xtc_top,die_area_um2,6.83911e+06
xtc_top,excepted_endpoints,2930
xtc_top,exceptions,6
xtc_top,hold_slack_ns,0.015589
xtc_top,max_delays_ns,7.5
xtc_top,period_ns,7.5
xtc_top,power_mw,228.66
xtc_top,setup_slack_ns,0.061095
xtc_top,synth_cells,6954
xtc_top,timed_endpoints,19832
xtc_top,wire_length_um,5.13874e+06
