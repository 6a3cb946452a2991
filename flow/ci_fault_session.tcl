source flow/lib/setup.tcl
source flow/lib/checks.tcl
set fault $::env(FAULT)
set dir $::env(FAULT_DIR)

# a constraint that names a port the head does not have
if {$fault eq "sdc"} {
    load_database $build/floorplan/floorplan.odb
    read_constraints $main_mode $dir
}

# a mode without its port budgets, so that its outputs have no delay
if {$fault eq "endpoints"} {
    load_database $build/pdn/pdn.odb
    read_constraints $main_mode $dir
    check_endpoints
}

# the replay buffer half outside the core
if {$fault eq "macro"} {
    load_database $build/floorplan/floorplan.odb
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setLocation -300000 [[$inst getBBox] yMin]
            $inst setPlacementStatus FIRM
        }
    }
    check_macros
}

# the grid without the replay buffer's connection
if {$fault eq "supply"} {
    load_database $build/scan/scan.odb
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    source $dir/grid.tcl
    pdngen
    check_supplies $dir -floorplanning
}
