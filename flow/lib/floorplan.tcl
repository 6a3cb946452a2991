source flow/lib/setup.tcl
load_netlist
read_constraints $main_mode

source flow/$block/floorplan.tcl

# abc's buffers out; a tie cell for every eight loads, since registers without a reset tie theirs high
remove_buffers
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

source flow/lib/checks.tcl
check_macros
write_stage $build/floorplan/floorplan.odb
