source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/fss_top/roots.tcl
source flow/fss_top/balance.tcl
load_database $build/stitch/stitch.odb

# the trees are built in func_lo, where lclk reaches the core through the mux, as in the head
read_constraints func_lo
set_dont_use $dont_use
estimate_parasitics -placement

# each scan mux is fixed beside its OR gate, so that the OR gate drives one short net
set design [ord::get_db_block]
foreach {mux join} {u_core_scan_mux.u_cell u_core_mux.u_join u_seq_scan_mux.u_cell u_seq_root.u_join} {
    set mux [$design findInst $mux]
    set join [$design findInst $join]
    lassign [$join getLocation] x y
    $mux setLocation [expr {$x + [[$join getMaster] getWidth]}] $y
    $mux setPlacementStatus PLACED
}
detailed_placement -max_displacement $legal_displacement
foreach name {u_core_mux.u_gate_hi u_core_mux.u_gate_lo u_core_mux.u_join u_core_scan_mux.u_cell
        u_seq_root.u_gate u_seq_root.u_join u_seq_scan_mux.u_cell u_mclk_scan_mux.u_cell} {
    [$design findInst $name] setPlacementStatus FIRM
}

# one tree below each scan mux and below each of the top's clock gates; the port nets to the
# muxes and the heads are the trunks, which a later step builds
set tree_nets {}
foreach name {u_core_scan_mux.u_cell u_seq_scan_mux.u_cell u_mclk_scan_mux.u_cell} {
    lappend tree_nets [[[$design findInst $name] findITerm X] getNet]
}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
set names {}
foreach net $tree_nets {
    lappend names [$net getName]
}
puts "trees on [llength $names] nets"

# the kit's fanout limit of 8 binds clock nets too: leaves are clustered by 8. Across the 5.4 mm
# strip, buffers every 100 um strung the core tree into chains of buf_8 (latest register 6.35 ns
# after lclk before the trunks); buf_16 every 300 um gave 5.13 ns, and every 600 um 5.46 ns
clock_tree_synthesis -clk_nets $names -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -repair_clock_nets -apply_ndr none
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts/cts.rpt

# the core root's leaves lifted to its late registers (balance.tcl): the 90th percentile of their
# latency at slow, within 0.1 ns
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
balance_leaves 0.9 0.1 sg13g2_buf_4 {sg13g2_dlygate4sd3_1 0.7 sg13g2_dlygate4sd2_1 0.5 sg13g2_dlygate4sd1_1 0.35} 5
estimate_parasitics -placement

check_placement -verbose
write_stage $build/cts/below.odb
