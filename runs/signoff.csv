name,figure,value
fss_head,bench_cycles_per_tile,919
fss_head,cell_area_um2,306187
fss_head,core_area_um2,794377
fss_head,die_area_um2,819000
fss_head,excepted_endpoints,490
fss_head,exceptions,17
fss_head,hold_slack_ns,0.074406
fss_head,max_delays_ns,7
fss_head,period_ns,7.142
fss_head,power_mw,5.71229
fss_head,setup_slack_ns,0.12684
fss_head,synth_cells,9728
fss_head,timed_endpoints,17143
fss_head,wire_length_um,629745
fss_top,bench_cycles_per_tile,919
fss_top,cell_area_um2,1.00052e+06
fss_top,core_area_um2,6.88253e+06
fss_top,die_area_um2,7.29e+06
fss_top,die_aspect_ratio,4
fss_top,excepted_endpoints,1986
fss_top,exceptions,28
fss_top,hold_slack_ns,0.148159
fss_top,max_delays_ns,7
fss_top,period_ns,7.142
fss_top,power_mw,67.1815
fss_top,setup_slack_ns,0.140846
fss_top,synth_cells,29061
fss_top,timed_endpoints,53216
fss_top,wire_length_um,5.35161e+06
