source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $::env(INPUT)
set_dont_use $dont_use
estimate_parasitics -placement

# one mode a session, as at the tree stage, with the main mode last; each session routes the
# design again, so that its repairs see routed wires
set mode $::env(MODE)
set ::clock_tree_built 1
read_constraints $mode

if {![info exists route_hold_buffers_held]} {
    set route_hold_buffers_held 0
}
if {![info exists route_hold_margin]} {
    set route_hold_margin 0.15
}
if {![info exists route_hold_dont_use]} {
    set route_hold_dont_use {}
}
proc hold_buffers_fixed {fixed} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {hold[0-9]*} [$inst getName]]} {
            $inst setDoNotTouch $fixed
        }
    }
}
hold_buffers_fixed 0

# electrical repair first, on placement estimates, since repair_design inside an incremental
# global route stopped with GRT-0183 on the scan_en tree. scan_en is held by case analysis in
# every mode, so its tree is repaired with the case lifted
set scan_enable [expr {$mode eq "scan_shift" ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis $scan_enable [get_ports scan_en]
detailed_placement -max_displacement $legal_displacement

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion_$mode.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# where the level asks for it, the main mode's session repairs slew, capacitance and fanout again
# on the routed wires and routes anew: the electrical repair above sees placement estimates, and on
# the top the router takes a short net between two sides of an SRAM row round the row. Four such
# nets of 200 um by placement came to 0.14 to 0.21 pF behind single a221oi_1 gates (slews up to
# 4.1 ns) and were the four worst setup paths in func_hi at -0.82 ns, which timing repair did not
# mend (fss_top_route_6)
if {$mode eq $main_mode && [info exists route_redesign] && $route_redesign} {
    repair_design -slew_margin 30 -cap_margin 30
    detailed_placement -max_displacement $legal_displacement
    global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion_redesign.rpt -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
}

# timing repair with the routes kept up to date. The margins cover the detours of detailed routing
# and the extraction corners: the first routed top had weak drivers on 100 to 190 fF and missed
# setup by 1.2 ns at sign-off against -0.11 ns here. Setup repair keeps the buffers that an
# earlier mode put in for hold, and clones no gate, since a cloned clock gate has no partner in
# the equivalence checks
global_route -start_incremental

# where the level asks for it, hold buffers of earlier modes are held through setup repair,
# which swapped them for faster cells and undid func_lo's hold on the head's ring inputs
# (pay_rdata, -0.055 ns at sign-off); hold repair itself must be free to buffer their nets
hold_buffers_fixed $route_hold_buffers_held
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 10 \
    -skip_buffer_removal -skip_gate_cloning
hold_buffers_fixed 0
if {[llength $route_hold_dont_use]} {
    set_dont_use $route_hold_dont_use
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
if {[llength $route_hold_dont_use]} {
    unset_dont_use $route_hold_dont_use
}
hold_buffers_fixed $route_hold_buffers_held
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair_$mode.rpt
check_placement -verbose

if {$mode ne $main_mode} {
    estimate_parasitics -global_routing
    report_stage $build/route repair_$mode
    write_stage $::env(OUTPUT)
    exit
}

# antenna diodes, placed and routed in the same pass; sign-off's antenna check found a net at a
# ratio of 208 that a margin of 30% left alone
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
global_connect
check_placement -verbose
check_supplies $build/route

estimate_parasitics -global_routing
report_stage $build/route global
write_stage $::env(OUTPUT)
