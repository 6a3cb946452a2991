source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/fss_top/roots.tcl
load_database $build/place/detail.odb
read_constraints $main_mode
set_dont_use $dont_use

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# registers in north-south columns of 100 um, west to east, so that a run of the order stays local
proc columns {insts} {
    set width [expr {100 * $::dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc mean_x {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    return [expr {$sum / [llength $insts] / $::dbu}]
}

# the top's scan flops, by root
set roots {core {} seq {} mclk {}}
foreach inst [$design getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend roots [clock_root $inst] $inst
    }
}
dict for {root insts} $roots {
    puts "scan flops on the $root root: [llength $insts]"
}

# the heads' chains, as each head's stitch stage counted them
set head_chains {}
set file [open build/fss_head/stitch/chains.rpt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line index length
    dict set head_chains $index $length
}
close $file
if {[dict size $head_chains] != $head_chain_count} {
    error "build/fss_head/stitch/chains.rpt lists [dict size $head_chains] chains, not $head_chain_count"
}

# every port chain gets the same length: a head chain has a top segment in front of it, and the
# top's own chains share the rest
set top_flops 0
dict for {root insts} $roots {
    incr top_flops [llength $insts]
}
set head_flops 0
dict for {index length} $head_chains {
    incr head_flops [expr {4 * $length}]
}
set port_chains [expr {4 * $head_chain_count + $top_chain_count}]
set target [expr {($top_flops + $head_flops) / double($port_chains)}]
set segment_total 0
dict for {index length} $head_chains {
    dict set segment $index [expr {max(0, round($target) - $length)}]
    incr segment_total [expr {4 * [dict get $segment $index]}]
}
set own_total [expr {$top_flops - $segment_total}]
puts "chain target [format %.1f $target], top segments [dict values $segment], own chains $own_total flops"

# a run of one root never ends on a synchroniser's first stage, whose output would then reach a
# lockup latch or a port
proc meta_inside {run} {
    for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match {*.meta$_DFF_*} [[lindex $run $index] getName]]} {
            return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
        }
    }
    return $run
}

# the small roots join the own chain nearest to them, each behind a lockup latch
set core [columns [dict get $roots core]]
set own_sizes {}
for {set chain 0} {$chain < $top_chain_count} {incr chain} {
    lappend own_sizes [expr {$own_total / $top_chain_count + ($chain < $own_total % $top_chain_count)}]
}
set core_width [expr {[[$design getCoreArea] xMax] / double($dbu)}]
set extra [lrepeat $top_chain_count {}]
foreach root {mclk seq} {
    set insts [dict get $roots $root]
    if {![llength $insts]} {
        continue
    }
    set chain [expr {min($top_chain_count - 1, int([mean_x $insts] / $core_width * $top_chain_count))}]
    lset extra $chain [concat [lindex $extra $chain] [meta_inside [columns $insts]]]
}

# pieces along the strip: each head's segments, then one own chain, head by head from the west
set pieces {}
set position 0
for {set head 0} {$head < 4} {incr head} {
    for {set index 0} {$index < $head_chain_count} {incr index} {
        set length [dict get $segment $index]
        set port [expr {$head * $head_chain_count + $index}]
        lappend pieces [list $port u_head$head $index [lrange $core $position [expr {$position + $length - 1}]]]
        incr position $length
    }
    set own [expr {$head * $top_chain_count / 4}]
    set length [expr {[lindex $own_sizes $own] - [llength [lindex $extra $own]]}]
    set port [expr {4 * $head_chain_count + $own}]
    lappend pieces [list $port {} {} [concat [lindex $extra $own] [lrange $core $position [expr {$position + $length - 1}]]]]
    incr position $length
}
if {$position != [llength $core]} {
    error "chain pieces take $position of [llength $core] core flops"
}

set ordered {}
foreach piece $pieces {
    lappend ordered [lreplace $piece 3 3 [meta_inside [lindex $piece 3]]]
}
set pieces $ordered

proc place_between {inst first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    $inst setPlacementStatus PLACED
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::design scan_[$inst getName]]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# a latch open while the launching clock is low holds its bit over the next root's edge. It stands
# beside the launching flop, whose clock net it shares, so that the tree builder clocks it from the
# launching flop's own branch. Placed midway to the capturing flop, scan_lockup_6 stood 680 um west
# of its mclk branch (run fss_top_route_13): the routed leaf wire to it was 0.1 ns slower than its
# estimate, and with the balance's lift the latch was mclk's latest sink by 0.15 ns, which set
# scan_clk's skew in shift. The latch's output runs to the capturing flop instead, on a shift path
# of half a scan_clk period
set masters {}
foreach name {sg13g2_buf_1 sg13g2_dllrq_1 sg13g2_tiehi sg13g2_dlygate4sd3_1} {
    dict set masters $name [[ord::get_db] findMaster $name]
}
set lockups 0
proc lockup {net launch} {
    set clock_net [[$launch findITerm CLK] getNet]
    set name scan_lockup_$::lockups
    set latch [odb::dbInst_create $::design [dict get $::masters sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $::design [dict get $::masters sg13g2_tiehi] ${name}_tie]
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect $clock_net
    set tie_net [odb::dbNet_create $::design ${name}_reset]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set out [odb::dbNet_create $::design ${name}_net]
    [$latch findITerm Q] connect $out
    place_between $latch $launch $launch
    place_between $tie $launch $launch
    incr ::lockups
    return $out
}

# the port's driver in the netlist, a tie or a buffer of one, makes room for the chain
proc free_output {bterm} {
    set net [$bterm getNet]
    if {[llength [$net getBTerms]] > 1} {
        $bterm disconnect
        set net [odb::dbNet_create $::design [$bterm getName]]
        $bterm connect $net
        return $net
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        $driver disconnect
        set master [[$cell getMaster] getName]
        if {$master in {sg13g2_tielo sg13g2_buf_1}} {
            set input [$cell findITerm A]
            set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $cell
            if {$source ne "NULL"} {
                set tie [$source getFirstOutput]
                if {[llength [$source getITerms]] == 1 && $tie ne "NULL"
                        && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
                    odb::dbInst_destroy [$tie getInst]
                    odb::dbNet_destroy $source
                }
            }
        }
    }
    return $net
}

set report [open $build/stitch/chains.rpt w]
foreach piece $pieces {
    lassign $piece port head index chain
    set first [lindex $chain 0]
    set out_net [free_output [$design findBTerm scan_out\[$port\]]]

    # a head's chain keeps its scan_in port, as in the RTL, and its scan_out enters the segment
    # through a latch open while the segment's clock is low, since the head's tree is another root
    if {$head ne ""} {
        set head_pin [[$design findInst $head] findITerm scan_out\[$index\]]
        set net [$head_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $design scan_${head}_out_$index]
            $head_pin connect $net
        }
        # a delay cell ahead of the latch: the head's last flop launches on the head's tree, which
        # can run ahead of the segment's, and hold at the latch missed by 0.022 ns at fast
        # in scan_shift (run fss_top_route_3)
        set delay [odb::dbInst_create $design [dict get $masters sg13g2_dlygate4sd3_1] scan_${head}_hold_$index]
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $design scan_${head}_hold_${index}_net]
        [$delay findITerm X] connect $net
        place_between $delay $first $first
        set net [lockup $net $first]
        [$first findITerm SCD] connect $net
    } else {
        set buffer [odb::dbInst_create $design [dict get $masters sg13g2_buf_1] scan_in_buffer_$port]
        [$buffer findITerm A] connect [[$design findBTerm scan_in\[$port\]] getNet]
        set net [odb::dbNet_create $design scan_in_net_$port]
        [$buffer findITerm X] connect $net
        [$first findITerm SCD] connect $net
        place_between $buffer $first $first
    }

    set previous $first
    foreach inst [lrange $chain 1 end] {
        set net [output_net $previous]
        if {[clock_root $previous] ne [clock_root $inst]} {
            set net [lockup $net $previous]
        }
        [$inst findITerm SCD] connect $net
        set previous $inst
    }

    # every chain leaves through a buffer in place of the port's driver
    set buffer [odb::dbInst_create $design [dict get $masters sg13g2_buf_1] scan_out_buffer_$port]
    [$buffer findITerm A] connect [output_net $previous]
    [$buffer findITerm X] connect $out_net
    place_between $buffer $previous $previous
    set length [llength $chain]
    if {$head ne ""} {
        set length [expr {$length + [dict get $head_chains $index]}]
    }
    puts "chain $port: [llength $chain] top flops from [$first getName] to [$previous getName], $length in all"
    puts $report "$port [llength $chain] $length $head"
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
