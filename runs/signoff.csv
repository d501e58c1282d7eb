name,figure,value
fme_refine,bench_ctu_cycles,10076
fme_refine,bench_cu32_cycles,1222
fme_refine,bench_pixel_latency_cycles,5
fme_refine,bench_pixel_latency_spread_cycles,0
fme_refine,bench_result_latency_cycles,5
fme_refine,cell_area_um2,10037
fme_refine,core_area_um2,20354.1
fme_refine,die_area_um2,21605.5
fme_refine,excepted_endpoints,0
fme_refine,exceptions,2
fme_refine,hold_slack_ns,0.006102
fme_refine,period_ns,1
fme_refine,power_mw,65.6121
fme_refine,setup_slack_ns,0.022058
fme_refine,synth_cells,65691
fme_refine,timed_endpoints,33210
fme_refine,wire_length_um,350302
fme_top,bench_ctu_cycles,10076
fme_top,bench_cu32_cycles,1222
fme_top,bench_pixel_latency_cycles,5
fme_top,bench_pixel_latency_spread_cycles,0
fme_top,bench_result_latency_cycles,5
fme_top,cell_area_um2,8327.99
fme_top,core_area_um2,188305
fme_top,die_area_um2,192081
fme_top,excepted_endpoints,8
fme_top,exceptions,6
fme_top,hold_slack_ns,0.002155
fme_top,max_delays_ns,0.5
fme_top,period_ns,1
fme_top,power_mw,298.667
fme_top,setup_slack_ns,0.007453
fme_top,synth_cells,33209
fme_top,timed_endpoints,44116
fme_top,wire_length_um,511957
