name,figure,value
fss_head,bench_cycles_per_tile,919
fss_head,cell_area_um2,303696
fss_head,core_area_um2,960075
fss_head,die_area_um2,988000
fss_head,excepted_endpoints,418
fss_head,exceptions,17
fss_head,hold_slack_ns,0.118807
fss_head,max_delays_ns,7
fss_head,period_ns,7.142
fss_head,power_mw,5.52921
fss_head,setup_slack_ns,-0.480695
fss_head,synth_cells,9675
fss_head,timed_endpoints,17078
fss_head,wire_length_um,649224
fss_top,bench_cycles_per_tile,919
fss_top,cell_area_um2,917860
fss_top,core_area_um2,7.56877e+06
fss_top,die_area_um2,7.992e+06
fss_top,excepted_endpoints,1906
fss_top,exceptions,28
fss_top,hold_slack_ns,0.025902
fss_top,max_delays_ns,7
fss_top,period_ns,7.142
fss_top,power_mw,66.0177
fss_top,setup_slack_ns,-1.20998
fss_top,synth_cells,27185
fss_top,timed_endpoints,50618
fss_top,wire_length_um,4.93233e+06
