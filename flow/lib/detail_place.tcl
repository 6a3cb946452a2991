source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/diodes.tcl
load_database $build/place/global.odb
read_constraints $main_mode
set_dont_use $dont_use
# the diodes of the nets across macro edges before the electrical repair, so that it sees their load
macro_diodes {A_CLK clk_hi lclk scan_clk}
estimate_parasitics -placement

# slew, capacitance and fanout first, then legal rows; scan_en is released as in global placement
unset_case_analysis [get_ports scan_en]
if {[info exists max_wire_length]} {
    repair_design -max_wire_length $max_wire_length
} else {
    repair_design
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
check_supplies $build/place

estimate_parasitics -placement
report_stage $build/place detail
write_stage $build/place/detail.odb
