source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/fss_top/roots.tcl
source flow/lib/htree.tcl
source flow/lib/balance.tcl
source flow/lib/arrival.tcl
source flow/fss_top/leaves.tcl
source flow/fss_top/tree.tcl
load_database $build/stitch/stitch.odb

# the trees are built in func_lo, where lclk reaches the core through the mux, as in the head
read_constraints func_lo
set_dont_use $dont_use
estimate_parasitics -placement

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set core [$design getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set middle [expr {($x0 + $x1) / 2.0}]

# channels from the macros
set channels [channels]
dict with channels {}
puts [format "ring channel %.1f to %.1f, coder channel %.1f to %.1f, row B gap at x %.1f" \
    $head_top $row_b_bottom $row_b_top $row_a_bottom $gap_x]

# roots at the middle of the ring channel: the top's mux and its scan mux, the sequencer's root and
# its scan mux, each scan mux beside its OR gate so that the OR gate drives one short net
set root_y [expr {$ring_y - 40.0}]
foreach {name x} {u_core_mux.u_gate_hi -12 u_core_mux.u_gate_lo -6 u_core_mux.u_join 0 u_core_scan_mux.u_cell 4
        u_seq_root.u_gate 20 u_seq_root.u_join 26 u_seq_scan_mux.u_cell 30} {
    set inst [$design findInst $name]
    $inst setLocation [expr {round(($middle + $x) * $dbu)}] [expr {round($root_y * $dbu)}]
    $inst setPlacementStatus PLACED
}
# the mux's own registers share the raw clocks' stubs with its gates
foreach inst [$design getInsts] {
    if {[string match u_core_mux.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" \
            && ![string match *lgcp* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {round(($middle - 20.0) * $dbu)}] [expr {round(($root_y - 8.0) * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement -max_displacement $legal_displacement
foreach name {u_core_mux.u_gate_hi u_core_mux.u_gate_lo u_core_mux.u_join u_core_scan_mux.u_cell
        u_seq_root.u_gate u_seq_root.u_join u_seq_scan_mux.u_cell u_mclk_scan_mux.u_cell} {
    [$design findInst $name] setPlacementStatus FIRM
}

# the core root's sinks, with every buffer that placement put on the tree taken out
set core_net [[[$design findInst u_core_scan_mux.u_cell] findITerm X] getNet]
lassign [take_tree $core_net] gates free

# root buffer beside the scan mux, and a split halfway along the path from the ring channel's H
# root through the row B gap to the coder channel's, so that both H-trees hang on equal branches
set tree_counts {}
lassign [[$design findInst u_core_scan_mux.u_cell] getLocation] mux_x mux_y
set root [tree_cell sg13g2_buf_16 clock_root [expr {$mux_x / double($dbu) + 4.0}] [expr {$mux_y / double($dbu)}]]
[$root findITerm A] connect $core_net
set root_net [tree_net $root clock_root_net]
set path [list [list $middle $ring_y] [list $gap_x $ring_y] [list $gap_x $coder_y] [list $middle $coder_y]]
set length 0.0
foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
set walked 0.0
foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$walked + $piece >= $length / 2.0} {
        set share [expr {($length / 2.0 - $walked) / $piece}]
        set split_x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
        set split_y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
        break
    }
    set walked [expr {$walked + $piece}]
}
set split [tree_cell sg13g2_buf_16 clock_split $split_x $split_y]
[$split findITerm A] connect $root_net
set split_net [tree_net $split clock_split_net]
puts [format "H-tree roots %.0f um apart by way of the gap, split at %.1f %.1f" $length $split_x $split_y]

# each H-tree's root, then four levels to sixteen taps 334 um apart
set taps {}
foreach {name y} [list ring $ring_y coder $coder_y] {
    set cell [tree_cell sg13g2_buf_16 clock_${name}_root $middle $y]
    [$cell findITerm A] connect $split_net
    set feed [tree_net $cell clock_${name}_root_net]
    foreach tap [hrow $feed $x0 $x1 $y 4 sg13g2_buf_16 $tree_repeater_step clock_$name] {
        lappend taps $tap
    }
}

# every sink to its nearest tap
proc nearest_tap {xy} {
    lassign $xy x y
    set best -1
    set index 0
    foreach tap $::taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
set regions {}
dict for {gate pins} $gates {
    foreach pin $pins {
        dict lappend regions [nearest_tap [pin_xy $pin]] [list $gate register $pin]
    }
}
foreach pin $free {
    set kind [expr {[[[$pin getInst] getMaster] isBlock] ? "sram" : "register"}]
    dict lappend regions [nearest_tap [pin_xy $pin]] [list "" $kind $pin]
}

# below each tap: a unit for each gate with registers there, and one free pair
set index 0
foreach tap $taps {
    lassign $tap tap_x tap_y tap_net
    set units {}
    if {[dict exists $regions $index]} {
        set by_gate {}
        foreach entry [dict get $regions $index] {
            lassign $entry gate kind pin
            dict lappend by_gate $gate [list $kind $pin]
        }
        dict for {gate entries} $by_gate {
            set registers {}
            set srams {}
            foreach entry $entries {
                lassign $entry kind pin
                if {$kind eq "sram"} {
                    lappend srams $pin
                } else {
                    lappend registers $pin
                }
            }
            # an SRAM clock has a pair of its own, without a leaf, for the offset ahead of the band
            if {[llength $registers]} {
                lappend units [list $gate $registers {}]
            }
            foreach pin $srams {
                lappend units [list "" {} [list $pin]]
            }
        }
    }
    if {[llength $units]} {
        build_region $tap_net $tap_x $tap_y $units $index
    }
    incr index
}
dict for {gate pins} $gates {
    odb::dbInst_destroy $gate
}
puts "core tree: [llength $taps] taps, $tree_counts"

# the sequencer's and mclk's roots by the tree builder; the kit's fanout limit of 8 binds clock
# nets too, so leaves are clustered by 8
set tree_nets {}
foreach name {u_seq_scan_mux.u_cell u_mclk_scan_mux.u_cell} {
    set net [[[$design findInst $name] findITerm X] getNet]
    lappend tree_nets [$net getName]
    foreach pin [$net getITerms] {
        if {[string match *lgcp* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
            lappend tree_nets [[[[$pin getInst] findITerm GCLK] getNet] getName]
        }
    }
}
mark_clock_nets {clk_hi lclk scan_clk mclk}
detailed_placement -max_displacement $legal_displacement
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $tree_buffer_distance -repair_clock_nets -apply_ndr none
# below 200 sinks the tree builder clusters none, so a leaf of the sequencer's tree held registers
# 1.2 mm apart: leaves over 150 um are split into groups of 8 within 100 um (leaves.tcl), which
# also removes its dummy loads
split_wide_leaves 150 100 8 sg13g2_buf_4
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the last trim: early leaves lifted by at most 0.15 ns, and the SRAM clocks 0.15 ns ahead of the
# registers
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
trim_tree lclk 0.05 0.15 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1} 0.15
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# the tree builder's trees below the sequencer and mclk roots spread their registers over 0.45 ns:
# registers that share a net with a deeper branch get a leaf of their own (leaves.tcl), then the
# early leaves are lifted to the latest (balance.tcl)
split_mixed_leaves {seq mclk} sg13g2_buf_4
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
foreach root {seq mclk} {
    balance_leaves $root 1.0 0.05 sg13g2_buf_4 {sg13g2_dlygate4sd3_1 0.7 sg13g2_dlygate4sd2_1 0.5 sg13g2_dlygate4sd1_1 0.35} 5
}
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

mark_clock_nets {clk_hi lclk scan_clk mclk}
check_placement -verbose
write_stage $build/cts/below.odb
