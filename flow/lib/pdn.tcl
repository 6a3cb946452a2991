source flow/lib/setup.tcl
load_database $build/scan/scan.odb

# supplies of the cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$block/grid.tcl
pdngen

source flow/lib/checks.tcl
check_supplies $build/pdn -floorplanning
write_stage $build/pdn/pdn.odb
