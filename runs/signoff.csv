name,figure,value
brt_part,bench_burst_rate_pct,100
brt_part,cell_area_um2,5645.29
brt_part,core_area_um2,21686.3
brt_part,die_area_um2,22340.6
brt_part,die_aspect,1.5
brt_part,excepted_endpoints,8
brt_part,exceptions,6
brt_part,hold_slack_ns,0.004378
brt_part,period_ns,1
brt_part,power_mw,11.2708
brt_part,setup_slack_ns,0.006039
brt_part,synth_cells,34054
brt_part,timed_endpoints,23688
brt_part,wire_length_um,286780
brt_top,bench_burst_rate_pct,100
brt_top,cell_area_um2,5056.71
brt_top,core_area_um2,180195
brt_top,die_area_um2,182939
brt_top,die_aspect,6.7
brt_top,excepted_endpoints,3118
brt_top,exceptions,13
brt_top,hold_slack_ns,-0.034672
brt_top,max_delays_ns,8
brt_top,period_ns,1
brt_top,power_mw,78.0016
brt_top,setup_slack_ns,-0.186953
brt_top,synth_cells,16126
brt_top,timed_endpoints,30978
brt_top,wire_length_um,1.07138e+06
