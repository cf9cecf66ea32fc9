name,figure,value
brt_part,bench_burst_rate_pct,100
brt_part,cell_area_um2,5540.63
brt_part,core_area_um2,21686.3
brt_part,die_area_um2,22340.6
brt_part,excepted_endpoints,8
brt_part,exceptions,6
brt_part,hold_slack_ns,-0.012035
brt_part,period_ns,1
brt_part,power_mw,17.811
brt_part,setup_slack_ns,-0.126671
brt_part,synth_cells,32750
brt_part,timed_endpoints,23234
brt_part,wire_length_um,308704
