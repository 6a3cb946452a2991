source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/roots.tcl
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

# one tree below each scan mux, which every mode shares; the kit's fanout limit of 8 binds the
# clock nets too, so leaves are clustered by 8 and the trunk is buffered every 100 um
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts/cts.rpt

# link root delayed until its sinks' mean latency meets the core's at the slow and the fast corner
set ::clock_tree_built 1
set means_before [root_means]
delay_link_root {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# lclk reaches every tree in this mode; clk_hi reaches only its mux registers here
align_mux_registers lclk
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

check_placement -verbose
write_stage $build/cts/tree.odb
