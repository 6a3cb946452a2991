# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# tile input, north edge
set tile_inputs [get_ports {tin_data[*] tin_valid tin_first tin_last tin_cfg}]
set_input_delay {*}[at_mean_arrival $tile_clock] -max $tile_delay $tile_inputs
set_input_delay {*}[at_mean_arrival $tile_clock] -min 0.0 $tile_inputs
set_output_delay {*}[at_mean_arrival $tile_clock] -max $tile_delay [get_ports tin_ready]
set_output_delay {*}[at_mean_arrival $tile_clock] -min 0.0 [get_ports tin_ready]

# console links, south edge
set link_inputs [get_ports {lnk?_ready lnk?_ack_valid lnk?_ack_nak lnk?_ack_seq[*]}]
set link_outputs [get_ports {lnk?_data[*] lnk?_valid}]
set_input_delay {*}[at_mean_arrival $link_clock] -max $link_delay $link_inputs
set_input_delay {*}[at_mean_arrival $link_clock] -min 0.0 $link_inputs
set_output_delay {*}[at_mean_arrival $link_clock] -max $link_delay $link_outputs
set_output_delay {*}[at_mean_arrival $link_clock] -min 0.0 $link_outputs

# scan ports: in shift they are timed against scan_clk. In a functional mode scan_en is held low,
# so every scan flop takes its D input and nothing samples scan_in or the chain ends at scan_out;
# there they are bounded like the asynchronous pins (7.0 ns, no hold check) instead of budgeted
# against the core clock, whose mean arrival of about 5 ns plus a 40% budget would exceed that
# bound on every path from a scan_in to a register of another clock
if {$core_clock eq "scan_clk"} {
    set scan_delay [expr {0.4 * [get_property [get_clocks $core_clock] period]}]
    set_input_delay {*}[at_mean_arrival $core_clock] -max $scan_delay [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival $core_clock] -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}[at_mean_arrival $core_clock] -max $scan_delay [get_ports {scan_out[*]}]
    set_output_delay {*}[at_mean_arrival $core_clock] -min 0.0 [get_ports {scan_out[*]}]
} else {
    # scan_en is 0 by case analysis in this mode: scan_in reaches only SCD pins that are not selected
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # same mode: scan_out is the last chain register's Q, which no receiver samples outside shift
    set_max_delay 7.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# resets, the rate pin and the head enables are asynchronous, each into its own synchroniser
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n mrst_n lrst_n rate_lo head_en[*]}]
set_false_path -hold -from [get_ports {rst_n mrst_n lrst_n rate_lo head_en[*]}]
