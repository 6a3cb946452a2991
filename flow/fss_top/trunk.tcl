source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/fss_top/roots.tcl
source flow/lib/htree.tcl
source flow/fss_top/tree.tcl
load_database $build/cts/below.odb

# the clocks alone, so that every clock reaches every head and every leg of every mux
read_constraints clocks
source /opt/signoff/sdc.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set core [$design getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set middle [expr {($x0 + [$core xMax] / double($dbu)) / 2.0}]
set heads {u_head0 u_head1 u_head2 u_head3}
set channels [channels]
set head_top 0.0
foreach head $heads {
    set head_top [expr {max($head_top, [[[$design findInst $head] getBBox] yMax] / double($dbu))}]
}

# loads of each port: the heads' pins, and the roots' legs that the stubs drive
set stub_groups {
    clk_hi   {u_core_mux.* core}
    lclk     {u_core_mux.* core u_seq_root.* core}
    scan_clk {u_core_scan_mux.* core u_seq_scan_mux.* core u_mclk_scan_mux.* mclk}
}
# each clock's hub and H at its own height in the ring channel, below the roots
set hub_rise {clk_hi 18 lclk 30 scan_clk 42}

proc inverter {master name x y in} {
    set cell [tree_cell $master $name $x $y]
    [$cell findITerm A] connect $in
    return [tree_net $cell ${name}_net]
}

# a run of inverters from a net along points, one every step or less and as many as the parity
# asks, each at the end of its segment, or at its start for a trunk that leaves a pin
proc inverter_run {in points step master prefix {parity 0} {from_start 0}} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    if {$count % 2 != $parity} {
        incr count
    }
    set net $in
    for {set k 1} {$k <= $count} {incr k} {
        set goal [expr {$length * ($k - $from_start) / double($count)}]
        set walked 0.0
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$walked + $piece >= $goal - 1e-6 || $b eq [lindex $points end]} {
                set share [expr {$piece > 0 ? ($goal - $walked) / $piece : 0.0}]
                set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
                set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
                break
            }
            set walked [expr {$walked + $piece}]
        }
        set net [inverter $master ${prefix}_$k $x $y $net]
    }
    return [list $net $count]
}

# clock arrival in ns at a pin, at one corner
proc arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at $pin at the $corner corner"
    }
    return [expr {1e9 * [dict get $times $clock $corner]}]
}

# the heads' mean latency below each clock pin, from the head's timing views
set head_means {}
foreach corner {slow fast} {
    set file [open build/fss_head/abstract/latency_$corner.rpt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line clock mean
        dict set head_means $clock $corner $mean
    }
    close $file
}

# mean latency of the top's registers behind each root, by clock and corner, in ns
proc top_means {} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[string match u_core_mux.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            set root [clock_root $inst]
            dict for {corner time} $corners {
                dict lappend sums [list $clock $root $corner] $time
            }
        }
    }
    set means {}
    dict for {key times} $sums {
        dict set means {*}$key [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# trunks and H-trees of paired inverters
set nets {}
set stubs {}
dict for {clock groups} $stub_groups {
    set port [$design findBTerm $clock]
    set net [$port getNet]
    set hub_y [expr {$head_top + [dict get $hub_rise $clock]}]

    # buffers that placement put on the port's net make way for the trunk
    set found 1
    while {$found} {
        set found 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$pin isInputSignal]} {
                set output [[$inst findITerm X] getNet]
                set loads [$output getITerms]
                odb::dbInst_destroy $inst
                foreach load $loads {
                    if {[$load getInst] ne $inst} {
                        $load disconnect
                        $load connect $net
                    }
                }
                odb::dbNet_destroy $output
                set found 1
                break
            }
        }
    }

    # loads by kind
    set head_pins {}
    set legs {}
    foreach pin [$net getITerms] {
        set name [[$pin getInst] getName]
        if {$name in $heads} {
            dict set head_pins $name $pin
            continue
        }
        set group ""
        foreach {pattern kind} $groups {
            if {[string match $pattern $name]} {
                set group $kind
                break
            }
        }
        if {$group eq ""} {
            error "$clock: $name is on the port's net and belongs to no stub"
        }
        dict lappend legs $group $pin
    }
    foreach pin [$net getITerms] {
        $pin disconnect
    }

    # trunk from the pin to the hub: along the ring channel from the west edge, or north through
    # the gap between u_head1 and u_head2 from the south edge
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # the gap is kept clear of cells, so lclk's pair stands at its two ends
    if {$clock eq "lclk"} {
        set hub_net [inverter sg13g2_inv_16 ${clock}_trunk_1 $middle [expr {$y0 + 5.0}] $net]
        set hub_net [inverter sg13g2_inv_16 ${clock}_trunk_2 $middle [expr {$head_top + 12.0}] $hub_net]
        set trunk_count 2
    } else {
        set points [list [list [expr {$x0 + 5.0}] $hub_y] [list $middle $hub_y]]
        lassign [inverter_run $net $points $trunk_step sg13g2_inv_16 ${clock}_trunk 0 1] hub_net trunk_count
    }
    lappend nets $net $hub_net

    # H to the heads' pins: the hub, a branch point between each pair of heads, a leaf above each
    # pin; every branch of a level has the same length and cells, and the inverters from the hub to
    # a pin are even in number
    set pin_x {}
    foreach head $heads {
        lappend pin_x [lindex [pin_xy [dict get $head_pins $head]] 0]
    }
    set hub_in [inverter sg13g2_inv_16 ${clock}_hub $middle $hub_y $hub_net]
    set h_count 1
    foreach side {west east} pair [list [lrange $pin_x 0 1] [lrange $pin_x 2 3]] pair_heads [list [lrange $heads 0 1] [lrange $heads 2 3]] {
        set branch_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
        # the hub's branch ends on the branch point's inverter; with the leaves' two stages below
        # it the run takes an even count
        lassign [inverter_run $hub_in [list [list $middle $hub_y] [list $branch_x $hub_y]] $trunk_step \
            sg13g2_inv_16 ${clock}_h_$side 1] branch_net branch_count
        foreach x $pair head $pair_heads {
            lassign [inverter_run $branch_net [list [list $branch_x $hub_y] [list $x $hub_y]] $trunk_step \
                sg13g2_inv_16 ${clock}_h_${head} 0] leaf_net leaf_count
            [dict get $head_pins $head] connect $leaf_net
            lappend nets $leaf_net
        }
        lappend nets $branch_net
    }
    lappend nets $hub_in
    puts "$clock: trunk of $trunk_count inverters, H of 1 + $branch_count + $leaf_count to each head"

    # stubs from the hub's input to the roots' legs, a pair of inverters each to start with; the
    # branch to the mclk root crosses row B in the gap nearest the middle
    dict for {group pins} $legs {
        lassign [pin_xy [lindex $pins 0]] leg_x leg_y
        if {$group eq "mclk"} {
            set points [list [list $middle $hub_y] [list [dict get $channels gap_x] $hub_y] \
                [list [dict get $channels gap_x] [dict get $channels coder_y]] [list $leg_x [dict get $channels coder_y]] \
                [list $leg_x [expr {$leg_y - 6.0}]]]
            lassign [inverter_run $hub_net $points $trunk_step sg13g2_inv_16 ${clock}_stub_$group] stub count
        } else {
            set stub [inverter sg13g2_inv_16 ${clock}_stub_${group}_1 $middle [expr {$hub_y + 6.0}] $hub_net]
            set stub [inverter sg13g2_inv_16 ${clock}_stub_${group}_2 $leg_x [expr {$leg_y - 6.0}] $stub]
        }
        foreach pin $pins {
            $pin connect $stub
        }
        dict set stubs $clock $group [list $stub $pins]
    }
}
mark_clock_nets {clk_hi lclk scan_clk mclk}
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement

# the sequencer's registers below its scan mux run about 2 ns ahead of the core's below theirs:
# a chain after its scan mux brings them level, so that its stub and the core mux's are alike
proc sinks_below {inst_name} {
    set design [ord::get_db_block]
    set found {}
    set queue [list [[[$design findInst $inst_name] findITerm X] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                lappend queue [[tree_output $inst] getNet]
            } elseif {[string match *lgcp* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[[$pin getMTerm] getName] in {CLK GATE_N}} {
                lappend found [$inst getName]/[[$pin getMTerm] getName]
            }
        }
    }
    return $found
}

proc mean_below {mux pins clock} {
    set result {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [arrival $pin $clock $corner]}]
        }
        dict set result $corner [expr {$sum / [llength $pins] - [arrival $mux/X $clock $corner]}]
    }
    return $result
}
set seq_pins [sinks_below u_seq_scan_mux.u_cell]
set core_pins [lrange [sinks_below u_core_scan_mux.u_cell] 0 199]
set core_below [mean_below u_core_scan_mux.u_cell $core_pins lclk]
# delay cells in front of a pin, or after a driver and ahead of all its loads, the mix whose delays,
# measured once each, leave the smaller of the larger residuals at slow and fast; gap is a command
# that gives {slow fast} in ns
proc insert_delay {where pin cell name} {
    if {$where eq "driver"} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin]] -buffer_name $name -net_name ${name}_net
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return [$load getInst]
            }
        }
    }
    insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin]] -buffer_name $name -net_name ${name}_net
    return [driver_of $pin]
}

proc fill_delay {where pin gap cells prefix} {
    set before [{*}$gap]
    set delays {}
    foreach cell $cells {
        set probe [insert_delay $where $pin $cell ${prefix}_probe]
        estimate_parasitics -placement
        set after [{*}$gap]
        dict set delays $cell [list [expr {[lindex $before 0] - [lindex $after 0]}] [expr {[lindex $before 1] - [lindex $after 1]}]]
        take_out $probe
        estimate_parasitics -placement
    }
    lassign $before slow fast
    set best {}
    set best_error [expr {max(abs($slow), abs($fast))}]
    set counts [lrepeat [llength $cells] 0]
    foreach large {0 1 2 3 4 5 6} {
        foreach middle {0 1 2 3 4} {
            foreach small {0 1 2 3 4} {
                set choice [lrange [list $large $middle $small] 0 [expr {[llength $cells] - 1}]]
                set error 0.0
                foreach index {0 1} gap_value [list $slow $fast] {
                    set gained 0.0
                    foreach cell $cells count $choice {
                        set gained [expr {$gained + $count * [lindex [dict get $delays $cell] $index]}]
                    }
                    set error [expr {max($error, abs($gap_value - $gained))}]
                }
                if {$error < $best_error - 1e-6} {
                    set best_error $error
                    set best $choice
                }
            }
        }
    }
    set added 0
    foreach cell $cells count $best {
        for {set k 0} {$k < $count} {incr k} {
            insert_delay $where $pin $cell ${prefix}_$added
            incr added
        }
    }
    estimate_parasitics -placement
    puts "$prefix: gap $before, cell delays $delays, $added cells, gap now [{*}$gap]"
    return $added
}

proc seq_gap {} {
    set core [dict get $::core_below slow]
    set seq [mean_below u_seq_scan_mux.u_cell $::seq_pins lclk]
    return [list [expr {[dict get $::core_below slow] - [dict get $seq slow]}] [expr {[dict get $::core_below fast] - [dict get $seq fast]}]]
}
# a buffer after the scan mux drives the tree, so that the delay cells ahead of it each drive one
# light input and add up: ahead of the tree's root buffers a dlygate4sd3_1 took 1.15 ns alone and
# far less in a chain
set seq_drive [insert_delay driver u_seq_scan_mux.u_cell/X sg13g2_buf_8 seq_drive]
set seq_cells [fill_delay load [$seq_drive getName]/A seq_gap {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} seq_delay]
incr seq_cells [fill_delay load [$seq_drive getName]/A seq_gap {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} seq_trim]
puts "sequencer root: $seq_cells cells after its scan mux"

# the mclk root's scan mux drives its tree's root buffers through a buf_16 beside it: with the
# mux's own sg13g2_mux2_1 on that net (467 um routed to buffers up to 340 um away, 0.125 pF) the
# routed slew was 0.79 ns and the mux and the buffer after it took about 0.37 ns more than the
# estimate that scan_clk's branch to this mux is balanced on below, which put the top's mclk
# registers 0.35 ns after every other register in scan_shift (fss_top_route_12)
set mclk_drive [insert_delay driver u_mclk_scan_mux.u_cell/X sg13g2_buf_16 mclk_drive]
lassign [[$design findInst u_mclk_scan_mux.u_cell] getLocation] mux_x mux_y
$mclk_drive setLocation [expr {$mux_x + round(4.0 * $dbu)}] $mux_y
$mclk_drive setPlacementStatus PLACED
estimate_parasitics -placement
puts "mclk root: [$mclk_drive getName] ([[$mclk_drive getMaster] getName]) after its scan mux"

# each stub lengthened by pairs of inverters until the registers below it meet the heads' band:
# each pair's delay is measured once, then the pairs that leave the smaller residual at slow and
# fast go in
proc reference {clock group} {
    switch -- $clock,$group {
        clk_hi,core { return {u_core_mux.u_gate_hi/CLK core} }
        lclk,core { return {u_core_mux.u_gate_lo/CLK core} }
        scan_clk,core { return {u_core_scan_mux.u_cell/A1 core} }
        scan_clk,mclk { return {u_mclk_scan_mux.u_cell/A1 mclk} }
    }
    error "no reference for the $clock stub $group"
}

proc head_total {clock corner} {
    set sum 0.0
    foreach head $::heads {
        set sum [expr {$sum + [arrival $head/$clock $clock $corner]}]
    }
    return [expr {$sum / 4.0 + [dict get $::head_means $clock $corner]}]
}

set means [top_means]
set below {}
dict for {clock groups} $stubs {
    dict for {group entry} $groups {
        lassign [reference $clock $group] pin root
        foreach corner {slow fast} {
            dict set below $clock $group $corner [expr {[dict get $means $clock $root $corner] - [arrival $pin $clock $corner]}]
        }
    }
}

proc stub_gap {clock group corner} {
    set pin [lindex [reference $clock $group] 0]
    return [expr {[head_total $clock $corner] - [arrival $pin $clock $corner] - [dict get $::below $clock $group $corner]}]
}

# a pair of inverters at the end of a stub, and its delay measured at both corners
proc add_pair {clock group master index} {
    lassign [dict get $::stubs $clock $group] net pins
    lassign [pin_xy [lindex $pins 0]] x y
    set first [inverter $master ${clock}_stub_${group}_p${index}a $x [expr {$y - 10.0}] $net]
    set second [inverter $master ${clock}_stub_${group}_p${index}b $x [expr {$y - 14.0}] $first]
    foreach pin $pins {
        $pin disconnect
        $pin connect $second
    }
    dict set ::stubs $clock $group [list $second $pins]
}

set pair_delays {}
foreach master {sg13g2_inv_16 sg13g2_inv_4} index {90 91} {
    set before {}
    foreach corner {slow fast} {
        dict set before $corner [stub_gap clk_hi core $corner]
    }
    lassign [dict get $stubs clk_hi core] stub_net pins
    add_pair clk_hi core $master $index
    estimate_parasitics -placement
    foreach corner {slow fast} {
        dict set pair_delays $master $corner [expr {[dict get $before $corner] - [stub_gap clk_hi core $corner]}]
    }
    puts "pair of $master: [dict get $pair_delays $master]"

    # the probe pair comes out again
    foreach side {b a} {
        take_out [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    }
    dict set stubs clk_hi core [list $stub_net $pins]
    estimate_parasitics -placement
}
set stub_pairs {}

set report [open $build/cts/trunk.rpt w]
puts $report [format "%-9s %-6s %10s %10s %10s %10s %6s" clock stub "slow gap" "fast gap" "slow after" "fast after" pairs]
dict for {clock groups} $stubs {
    dict for {group entry} $groups {
        if {$group eq "mclk"} {
            continue
        }
        set slow [stub_gap $clock $group slow]
        set fast [stub_gap $clock $group fast]
        set best {0 0}
        set best_error [expr {max(abs($slow), abs($fast))}]
        for {set large 0} {$large <= 12} {incr large} {
            for {set small 0} {$small <= 6} {incr small} {
                set error 0.0
                foreach corner {slow fast} gap [list $slow $fast] {
                    set gained [expr {$large * [dict get $pair_delays sg13g2_inv_16 $corner] + $small * [dict get $pair_delays sg13g2_inv_4 $corner]}]
                    set error [expr {max($error, abs($gap - $gained))}]
                }
                if {$error < $best_error - 1e-6} {
                    set best_error $error
                    set best [list $large $small]
                }
            }
        }
        set index 1
        foreach master {sg13g2_inv_16 sg13g2_inv_4} count $best {
            for {set k 0} {$k < $count} {incr k} {
                add_pair $clock $group $master $index
                incr index
            }
        }
        dict set stub_pairs $clock $group $best
        estimate_parasitics -placement
        puts $report [format "%-9s %-6s %10.3f %10.3f %10.3f %10.3f %6s" $clock $group $slow $fast \
            [stub_gap $clock $group slow] [stub_gap $clock $group fast] $best]
    }
}

# scan_clk's branch to the mclk root's scan mux on the north edge takes delay cells behind its
# last inverter pair, the only delay on any trunk
lassign [dict get $stubs scan_clk mclk] net pins
proc mclk_gap {} {
    return [list [stub_gap scan_clk mclk slow] [stub_gap scan_clk mclk fast]]
}
set mclk_cells [fill_delay load u_mclk_scan_mux.u_cell/A1 mclk_gap {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} scan_clk_mclk_delay]
puts $report [format "%-9s %-6s %10.3f %10.3f %10s %10s %6s" scan_clk mclk [stub_gap scan_clk mclk slow] \
    [stub_gap scan_clk mclk fast] - - "$mclk_cells delay"]
puts $report "sequencer: $seq_cells cells after its scan mux"
close $report
puts [read [open $build/cts/trunk.rpt]]

# No non-default rule on the trunks, the H and the core H-trees: their layers are held by the
# level's clock layers (setup.tcl). Under a rule of double width and spacing on Metal4 and Metal5
# (clock_double, fss_top_route_9 to _11) the router's output did not read back as it had routed
# it: a detailed_route pass over fss_top_route_11's clean routed database, with nothing changed,
# found 297 violations, 293 of them Metal5 same-net spacing at wrong-way jogs, all on the 162
# ruled nets; over the first post-route repair's output it found 118 Metal5 same-net spacing and
# 118 Metal5 minimum-area violations (lone Via4 landings), again on ruled nets only. The second
# repair session's router then broke those nets open (DRT-0206, pin not visited) and could not
# route them again clean. The nets without the rule read back with no violation

detailed_placement -max_displacement $legal_displacement
mark_clock_nets {clk_hi lclk scan_clk mclk}
check_placement -verbose
write_stage $build/cts/tree.odb
