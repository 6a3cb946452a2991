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
