source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/fss_top/roots.tcl
source flow/lib/balance.tcl
source flow/lib/htree.tcl
source flow/fss_top/leaves.tcl
load_database $build/stitch/stitch.odb

# the trees are built in func_lo, where lclk reaches the core through the mux, as in the head
read_constraints func_lo
set_dont_use $dont_use
estimate_parasitics -placement

# the top's mux stands at the middle of the strip, where the core H-tree starts, and each scan
# mux is fixed beside its OR gate, so that the OR gate drives one short net
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set core [$design getCoreArea]
set head_height [expr {[[[$design findInst u_head0] getMaster] getHeight] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set shift [expr {$middle - [lindex [[$design findInst u_core_mux.u_join] getLocation] 0]}]
foreach name {u_core_mux.u_gate_hi u_core_mux.u_gate_lo u_core_mux.u_join} {
    set inst [$design findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
}

# the mux's own registers join it there: they share the trunk's tap with its gates, and placed
# 1.3 mm east of the middle they pulled the tap driver with them, which cost the core root 1 ns
lassign [[$design findInst u_core_mux.u_join] getLocation] join_x join_y
foreach inst [$design getInsts] {
    if {[string match u_core_mux.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" \
            && ![string match *lgcp* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$join_x + round(10.0 * $dbu)}] $join_y
    }
}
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

# the core root feeds sixteen taps, 334 um apart along the strip, by an H-tree on the ring
# channel's north side; the tree builder grows a local tree below each tap, the other two roots
# and every clock gate. The port nets to the muxes and the heads are the trunks, which a later
# step builds. Built by the tree builder alone on the whole strip, the core tree strung buf_16
# every 300 um and reached its registers 5.09 ns after clk_hi at slow
set tree_nets [build_htree [[[[$design findInst u_core_scan_mux.u_cell] findITerm X] getNet] getName] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu) + 20.0 + $head_height + $htree_offset}] 4 sg13g2_buf_16 core_htree]
# the H-tree's buffers stay where the tree puts them, on the nearest row and site, and the
# legaliser moves other cells: placed freely, twenty of them were legalised across SRAM row B, up
# to 250 um from their branch. The root stays free beside the fixed scan mux
set rows [$design getRows]
set placed {}
foreach inst [$design getInsts] {
    if {![string match core_htree_* [$inst getName]] || [$inst getName] eq "core_htree_root"} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} {
            continue
        }
        if {$best eq "" || abs($row_y - $y) < abs([lindex $best 1] - $y)} {
            set best [list $row_x $row_y $row]
        }
    }
    lassign $best row_x row_y row
    set site [[$row getSite] getWidth]
    set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
    # a buffer that meets one already placed in its row goes to its east side
    foreach other $placed {
        lassign $other other_x other_y other_width
        if {$other_y == $row_y && $x < $other_x + $other_width && $x + [[$inst getMaster] getWidth] > $other_x} {
            set x [expr {$other_x + $other_width}]
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend placed [list $x $row_y [[$inst getMaster] getWidth]]
}
foreach name {u_seq_scan_mux.u_cell u_mclk_scan_mux.u_cell} {
    lappend tree_nets [[[[$design findInst $name] findITerm X] getNet] getName]
}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "trees on [llength $tree_nets] nets"
mark_clock_nets {clk_hi lclk scan_clk mclk}
detailed_placement -max_displacement $legal_displacement

# the kit's fanout limit of 8 binds clock nets too: leaves are clustered by 8
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $tree_buffer_distance -repair_clock_nets -apply_ndr none
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts/cts.rpt
split_clock_fanout 8 sg13g2_buf_8
split_wide_leaves 150 100 8 sg13g2_buf_4
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# the core root's leaves lifted to its late registers (balance.tcl): the 90th percentile of their
# latency at slow, within 0.1 ns
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
balance_leaves core 0.9 0.1 sg13g2_buf_4 {sg13g2_dlygate4sd3_1 0.7 sg13g2_dlygate4sd2_1 0.5 sg13g2_dlygate4sd1_1 0.35} 5
estimate_parasitics -placement

mark_clock_nets {clk_hi lclk scan_clk mclk}
check_placement -verbose
write_stage $build/cts/below.odb
