name,figure,value
fh_lane,bench_decision_cycles,2
fh_lane,bench_latency_cycles,6
fh_lane,cell_area_um2,4066.01
fh_lane,core_area_um2,6519.24
fh_lane,die_area_um2,6873.13
fh_lane,excepted_endpoints,556
fh_lane,exceptions,7
fh_lane,hold_slack_ns,0.015007
fh_lane,max_delays_ns,1.5
fh_lane,period_ns,1
fh_lane,power_mw,10.4355
fh_lane,setup_slack_ns,0.010096
fh_lane,synth_cells,26117
fh_lane,timed_endpoints,20026
fh_lane,wire_length_um,208655
fh_top,bench_decision_cycles,2
fh_top,bench_latency_cycles,6
fh_top,cell_area_um2,6752.09
fh_top,core_area_um2,62169.8
fh_top,die_area_um2,63318.2
fh_top,excepted_endpoints,368
fh_top,exceptions,7
fh_top,hold_slack_ns,-0.008526
fh_top,max_delays_ns,1
fh_top,period_ns,1
fh_top,power_mw,75.6053
fh_top,setup_slack_ns,-0.073708
fh_top,synth_cells,40447
fh_top,timed_endpoints,31382
fh_top,wire_length_um,700496
