source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $build/cts/tree.odb
set_dont_use $dont_use
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $main_mode
estimate_parasitics -placement

# setup first, then hold with a margin, at every corner
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
check_supplies $build/cts

estimate_parasitics -placement
check_endpoints
report_stage $build/cts cts
write_stage $build/cts/cts.odb
