source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $build/pdn/pdn.odb
read_constraints $main_mode
set_dont_use $dont_use

# scan_en is constant in the main mode and repair leaves constant nets alone, so it is released
# while the cells are buffered and placed, to get its tree
unset_case_analysis [get_ports scan_en]

# a buffer at every port, then the cells spread once to find where the pins should go
buffer_ports -inputs -outputs
global_placement -skip_io -density $place_density
place_pins -hor_layers Metal3 -ver_layers Metal2

# timing-driven placement at the main mode's clocks, routability-driven where the block asks for it
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

check_endpoints
report_stage $build/place global
write_stage $build/place/global.odb
