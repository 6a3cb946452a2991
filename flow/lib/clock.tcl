source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/roots.tcl
source flow/lib/htree.tcl
source flow/lib/balance.tcl
source flow/lib/diodes.tcl
load_database $build/stitch/stitch.odb

# the tree is built in func_lo, where lclk reaches the core through the mux: in func_hi the
# stopped lclk leg looks empty to the tree builder, which then padded it with 4 ns of buffers
read_constraints func_lo
set_dont_use $dont_use
estimate_parasitics -placement

# the root cells come from the RTL at the kit's smallest sizes so that both roots start alike: each
# scan mux is fixed beside its OR gate, since moved to its tree's centre the OR gate drives the whole trunk
set design [ord::get_db_block]
foreach {mux join} {u_core_scan.u_cell u_core_mux.u_join u_link_scan.u_cell u_link_root.u_join} {
    set mux [$design findInst $mux]
    lassign [[$design findInst $join] getLocation] x y
    $mux setLocation [expr {$x + [[[$design findInst $join] getMaster] getWidth]}] $y
    $mux setPlacementStatus PLACED
}
detailed_placement -max_displacement $legal_displacement
foreach name {u_core_mux.u_gate_hi u_core_mux.u_gate_lo u_core_mux.u_join u_core_scan.u_cell
        u_link_root.u_gate u_link_root.u_join u_link_scan.u_cell} {
    [$design findInst $name] setPlacementStatus FIRM
}

# each clock pin drives one buffer beside it: on the bare port net the mux's clk_hi registers had
# no buffer between pin and clock pin, which sign-off's tree and port-buffer checks refuse
set core [$design getCoreArea]
set dbu [$design getDbUnitsPerMicron]
foreach port {clk_hi lclk scan_clk} {
    set box [[$design findBTerm $port] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $port] -location [list $x $y] -buffer_name ${port}_port
}

# the core root feeds a row of four taps by an H-tree across the head, and the tree builder grows
# a local tree below each tap, the link root and every clock gate; the port nets to the mux are
# left alone. Built on the whole clock, the tree builder strung ten buffers on lclk ahead of the
# mux to balance the two roots and reached the core registers 3.5 ns after the pins at slow
set names [build_htree [[[[$design findInst u_core_scan.u_cell] findITerm X] getNet] getName] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] $htree_y 2 sg13g2_buf_16 core_htree]
lappend names [[[[$design findInst u_link_scan.u_cell] findITerm X] getNet] getName]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend names [[[$inst findITerm GCLK] getNet] getName]
    }
}
mark_clock_nets {clk_hi lclk scan_clk}
detailed_placement -max_displacement $legal_displacement

# the kit's fanout limit of 8 binds the clock nets too, so leaves are clustered by 8
clock_tree_synthesis -clk_nets $names -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $tree_buffer_distance -repair_clock_nets -apply_ndr none
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts/cts.rpt
split_clock_fanout 8 sg13g2_buf_8
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# leaves of both roots lifted to the latest register (balance.tcl), within 0.05 ns at slow. Lifted
# to the 90th percentile, the link root's replay-read registers, three buffers below their clock
# gate, stood 0.25 ns after the rest and spread lclk over 0.36 ns; within 0.1 ns, scan_clk spread
# over 0.27 ns in the head's views
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
balance_leaves {core link} 1.0 0.05 sg13g2_buf_4 {sg13g2_dlygate4sd3_1 0.7 sg13g2_dlygate4sd2_1 0.5 sg13g2_dlygate4sd1_1 0.35} 5
estimate_parasitics -placement

# link root delayed until its sinks' mean latency meets the core's at the slow and the fast corner
set means_before [root_means]
delay_link_root {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# lclk reaches every tree in this mode; clk_hi reaches only its mux registers here
lift_mux_registers lclk {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
set means_after [root_means]
set file [open $build/cts/latency.rpt w]
puts $file [format "%-8s %-6s %12s %12s" corner root "before ns" "after ns"]
foreach corner {slow fast} {
    foreach root {core link} {
        puts $file [format "%-8s %-6s %12.3f %12.3f" $corner $root \
            [dict get $means_before $root $corner] [dict get $means_after $root $corner]]
    }
}
close $file
puts [read [open $build/cts/latency.rpt]]

port_diodes {clk_hi lclk scan_clk}
gate_diodes {clk_hi lclk scan_clk}
detailed_placement -max_displacement $legal_displacement
mark_clock_nets {clk_hi lclk scan_clk}

check_placement -verbose
write_stage $build/cts/tree.odb
