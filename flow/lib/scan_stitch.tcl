source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/roots.tcl
load_database $build/place/detail.odb
read_constraints $main_mode
set_dont_use $dont_use

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# registers in the north-south serpentine of 40 um bands, south first
proc serpentine {insts} {
    set band [expr {40 * $::dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# the scan flops, by root
set roots {core {} link {}}
foreach inst [$design getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend roots [clock_root $inst] $inst
    }
}
set core [serpentine [dict get $roots core]]
set link [serpentine [dict get $roots link]]
puts "scan flops: [llength $core] on the core root, [llength $link] on the link root"

# a run of one root never ends on a synchroniser's first stage, whose output would then reach the
# lockup latch or the scan port
proc meta_inside {run} {
    for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match {*.meta$_DFF_*} [[lindex $run $index] getName]]} {
            return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
        }
    }
    return $run
}

# chain 1 takes the link registers first and then the south of the core, chain 0 the rest of the core
set split [expr {([llength $core] + [llength $link] + 1) / 2 - [llength $link]}]
set chains [list [meta_inside [lrange $core $split end]] \
    [concat [meta_inside $link] [meta_inside [lrange $core 0 [expr {$split - 1}]]]]]

proc place_between {inst first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    return [odb::dbNet_create $::design $name]
}

proc connect_pins {net pins} {
    foreach pin $pins {
        $pin connect $net
    }
}

# stitch Q to SCD; where a chain passes from the link root to the core root, a lockup latch open
# while the link clock is low holds the link register's bit over the core's next edge
set masters {}
foreach name {sg13g2_buf_1 sg13g2_dllrq_1 sg13g2_tiehi} {
    dict set masters $name [[ord::get_db] findMaster $name]
}
set lockups 0
set report [open $build/stitch/chains.rpt w]
foreach index {0 1} {
    set chain [lindex $chains $index]

    set port_in [$design findBTerm scan_in\[$index\]]
    set buffer [odb::dbInst_create $design [dict get $masters sg13g2_buf_1] scan_in_buffer_$index]
    [$buffer findITerm A] connect [$port_in getNet]
    set net [new_net scan_in_net_$index]
    [$buffer findITerm X] connect $net
    [[lindex $chain 0] findITerm SCD] connect $net
    place_between $buffer [lindex $chain 0] [lindex $chain 0]

    set previous [lindex $chain 0]
    foreach inst [lrange $chain 1 end] {
        set net [[$previous findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [new_net scan_[$previous getName]]
            [$previous findITerm Q] connect $net
        }
        if {[clock_root $previous] ne [clock_root $inst]} {
            if {[clock_root $previous] ne "link"} {
                error "chain $index passes from the core root to the link root"
            }
            set latch [odb::dbInst_create $design [dict get $masters sg13g2_dllrq_1] scan_lockup_$index]
            set tie [odb::dbInst_create $design [dict get $masters sg13g2_tiehi] scan_lockup_tie_$index]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie_net [new_net scan_lockup_reset_net_$index]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [new_net scan_lockup_net_$index]
            [$latch findITerm Q] connect $net
            place_between $latch $previous $inst
            place_between $tie $previous $inst
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set previous $inst
    }

    # the scan output leaves through a buffer in place of its tie
    set port_out [$design findBTerm scan_out\[$index\]]
    set out_net [$port_out getNet]
    foreach pin [$out_net getITerms] {
        set cell [$pin getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $cell
        }
    }
    set net [[$previous findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_[$previous getName]]
        [$previous findITerm Q] connect $net
    }
    set buffer [odb::dbInst_create $design [dict get $masters sg13g2_buf_1] scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    place_between $buffer $previous $previous

    puts "chain $index: [llength $chain] scan flops from [[lindex $chain 0] getName] to [$previous getName]"
    puts $report "$index [llength $chain]"
}
close $report
puts "lockup latches: $lockups"

# new cells on the supplies and in legal rows, long scan wires buffered
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
check_supplies $build/stitch

check_endpoints
estimate_parasitics -placement
report_stage $build/stitch stitch
write_stage $build/stitch/stitch.odb
