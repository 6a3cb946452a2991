source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $build/cts/cts.odb
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $main_mode

# the top's global route: the strip's east-west buses run on Metal3 and Metal5 in the channels and
# cross the SRAM rows on Metal5 only, so the upper layers keep most of their tracks; Metal2, which
# the cells' pins crowd, keeps half (the head keeps the flat 0.3 of its own stage)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair what routed wires cost, with the routes kept up to date
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

# antenna diodes, placed and routed in the same pass; sign-off's antenna check found a net at a
# ratio of 208 that a margin of 30% left alone
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
global_connect
check_placement -verbose
check_supplies $build/route

estimate_parasitics -global_routing
report_stage $build/route global
write_stage $build/route/global.odb
