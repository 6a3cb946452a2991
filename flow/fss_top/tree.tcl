# The top's core tree by structure: two H-trees of buffers from the core root, one along the ring
# channel and one along the coder channel, with a fixed depth below every tap. A tap drives one
# level of buffers, each buffer drives the clock gates of its region and the free pairs, every gate
# or pair drives a single sg13g2_buf_16, and that buffer drives leaves of at most eight registers.
# The synthesised gates are cloned by region, so that no gate's registers span two regions, and a
# free pair is a clock gate with its enable tied high, so that free registers and SRAM clocks see
# the gate's delay too.

proc tree_cell {master name x y} {
    set inst [odb::dbInst_create $::design [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc tree_output {inst} {
    foreach name {X Y GCLK L_HI} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    error "[$inst getName]: no output pin"
}

proc tree_net {inst name} {
    set net [odb::dbNet_create $::design $name]
    [tree_output $inst] connect $net
    return $net
}

proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc centre {points} {
    set n [llength $points]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $n}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $n}]
    return [list $x $y]
}

# sinks below a clock net, through buffers and clock gates, as {gates {gate {pins}} free {pins}};
# the buffers and their nets are removed and every sink pin is left unconnected
proc take_tree {net} {
    set gates {}
    set free {}
    set buffers {}
    set queue [list [list $net ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend buffers $inst
                lappend queue [list [[$inst findITerm X] getNet] $gate]
            } elseif {[string match *lgcp* $master] && [[$pin getMTerm] getName] eq "CLK"} {
                if {$gate ne ""} {
                    error "clock gate [$inst getName] below clock gate [$gate getName]"
                }
                dict set gates $inst {}
                lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
            } elseif {$gate eq ""} {
                lappend free $pin
            } else {
                dict lappend gates $gate $pin
            }
        }
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    dict for {gate pins} $gates {
        foreach pin $pins {
            $pin disconnect
        }
        set out [[$gate findITerm GCLK] getNet]
        [$gate findITerm GCLK] disconnect
        [$gate findITerm CLK] disconnect
        if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
            odb::dbNet_destroy $out
        }
    }
    foreach pin $free {
        $pin disconnect
    }
    puts "core tree: [llength $buffers] buffers removed, [dict size $gates] clock gates, [llength $free] free sinks"
    return [list $gates $free]
}

# a row of buffers below a feed at height y: each node at the middle of its span and its two
# children at the middles of the halves, with repeaters every step or less on every branch, the
# same number on each branch of a level. Returns the taps as {x y net}
proc hrow {feed x0 x1 y levels master step prefix} {
    set nodes [list [list $x0 $x1 [expr {($x0 + $x1) / 2.0}] $feed]]
    for {set level 1} {$level <= $levels} {incr level} {
        set next {}
        set index 0
        foreach node $nodes {
            lassign $node low high from net
            set middle [expr {($low + $high) / 2.0}]
            foreach {a b} [list $low $middle $middle $high] {
                set to [expr {($a + $b) / 2.0}]
                set repeaters [expr {int(ceil(abs($to - $from) / $step)) - 1}]
                set in $net
                for {set k 1} {$k <= $repeaters} {incr k} {
                    set x [expr {$from + ($to - $from) * $k / ($repeaters + 1.0)}]
                    set cell [tree_cell $master ${prefix}_${level}_${index}_r$k $x $y]
                    [$cell findITerm A] connect $in
                    set in [tree_net $cell ${prefix}_${level}_${index}_r${k}_net]
                }
                set cell [tree_cell $master ${prefix}_${level}_$index $to $y]
                [$cell findITerm A] connect $in
                lappend next [list $a $b $to [tree_net $cell ${prefix}_${level}_${index}_net]]
                incr index
            }
        }
        set nodes $next
    }
    return [lmap node $nodes {list [lindex $node 2] $y [lindex $node 3]}]
}

# chunks of at most size items, in order of x
proc chunks {items size} {
    set items [lsort -real -index 0 $items]
    set count [expr {int(ceil([llength $items] / double($size)))}]
    set result {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * [llength $items] / $count}]
        set last [expr {($k + 1) * [llength $items] / $count - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

# the cells below one tap: {{x y pin} ...} loads by unit, where a unit is a gate clone or a free pair
# with its own registers and SRAM clocks
proc build_region {tap_net tap_x tap_y units index} {
    global tree_counts
    set level_items {}
    foreach unit $units {
        lassign $unit gate registers srams
        # leaves of at most eight registers within 60 um
        set leaves {}
        set loads [lmap pin $registers {concat [pin_xy $pin] [list $pin]}]
        foreach group [leaf_groups $loads 60.0 8] {
            lappend leaves [concat [centre $group] [list [lmap load $group {lindex $load 2}]] leaf]
        }
        foreach pin $srams {
            lappend leaves [concat [pin_xy $pin] [list [list $pin]] sram]
        }
        # a gate or pair for at most eight leaves
        foreach part [chunks $leaves 8] {
            lassign [centre $part] x y
            dict incr tree_counts unit
            set number [dict get $tree_counts unit]
            set clone [tree_cell sg13g2_slgcp_1 clock_unit_${number}_gate $x $y]
            if {$gate eq ""} {
                set tie [tree_cell sg13g2_tiehi clock_unit_${number}_tie $x $y]
                set high [tree_net $tie clock_unit_${number}_high]
                [$clone findITerm GATE] connect $high
                [$clone findITerm SCE] connect $high
                dict incr tree_counts pair
            } else {
                foreach name {GATE SCE} {
                    set net [[$gate findITerm $name] getNet]
                    if {$net eq "NULL"} {
                        error "clock gate [$gate getName]: $name unconnected"
                    }
                    [$clone findITerm $name] connect $net
                }
                dict incr tree_counts clone
            }
            set gclk [tree_net $clone clock_unit_${number}_gclk]
            set driver [tree_cell sg13g2_buf_16 clock_unit_${number} [expr {$x + 6.0}] $y]
            [$driver findITerm A] connect $gclk
            set out [tree_net $driver clock_unit_${number}_net]
            foreach leaf $part {
                lassign $leaf leaf_x leaf_y pins kind
                if {$kind eq "sram"} {
                    [lindex $pins 0] connect $out
                    continue
                }
                dict incr tree_counts leaf
                set number_leaf [dict get $tree_counts leaf]
                set buffer [tree_cell sg13g2_buf_4 clock_leaf_$number_leaf $leaf_x $leaf_y]
                [$buffer findITerm A] connect $out
                set leaf_net [tree_net $buffer clock_leaf_${number_leaf}_net]
                foreach pin $pins {
                    $pin connect $leaf_net
                }
            }
            lappend level_items [list $x $y [$clone findITerm CLK]]
        }
    }
    # one level of buffers, each for at most eight gates or pairs
    foreach part [chunks $level_items 8] {
        lassign [centre $part] x y
        dict incr tree_counts level
        set number [dict get $tree_counts level]
        set buffer [tree_cell sg13g2_buf_16 clock_level_$number $x $y]
        [$buffer findITerm A] connect $tap_net
        set out [tree_net $buffer clock_level_${number}_net]
        foreach item $part {
            [lindex $item 2] connect $out
        }
    }
}

# the ring channel above the heads, the coder channel between SRAM rows B and A, and the gap in
# row B nearest the middle, as {head_top ring_y coder_y gap_x row_b_bottom row_b_top row_a_bottom}
proc channels {} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set core [$design getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set head_top 0.0
    set boxes {}
    foreach inst [$design getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        if {[string match u_head* [$inst getName]]} {
            set head_top [expr {max($head_top, [lindex $box 3])}]
        } else {
            lappend boxes $box
        }
    }
    set row_b_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set row_b {}
    set row_a_bottom 1e9
    foreach box $boxes {
        if {[lindex $box 1] < $row_b_bottom + 1.0} {
            lappend row_b $box
        } else {
            set row_a_bottom [expr {min($row_a_bottom, [lindex $box 1])}]
        }
    }
    set row_b [lsort -real -index 0 $row_b]
    set row_b_top [tcl::mathfunc::max {*}[lmap box $row_b {lindex $box 3}]]
    set gap_x ""
    foreach left [lrange $row_b 0 end-1] right [lrange $row_b 1 end] {
        set x [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
        if {$gap_x eq "" || abs($x - $middle) < abs($gap_x - $middle)} {
            set gap_x $x
        }
    }
    return [dict create head_top $head_top ring_y [expr {($head_top + $row_b_bottom) / 2.0}] \
        coder_y [expr {($row_b_top + $row_a_bottom) / 2.0}] gap_x $gap_x row_b_bottom $row_b_bottom \
        row_b_top $row_b_top row_a_bottom $row_a_bottom]
}

# a buffer or delay cell taken out, its loads back on its input net
proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[tree_output $inst] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            lappend loads $load
        }
    }
    odb::dbInst_destroy $inst
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbNet_destroy $output
}

# {leaf net {slow fast}}: the mean latency of the registers on each leaf net of the core root, and
# {pin {slow fast}} for its SRAM clocks, in ns, from the clock loaded, by the rising edge that the
# clock report judges (arrival.tcl)
proc core_sinks {clock} {
    set leaves {}
    set srams {}
    set skip [lsearch -all -inline -not [::clock_arrival::macros] RM_IHPSG13_*]
    dict for {name pins} [rising_latencies $skip] {
        if {$name ne $clock} {
            continue
        }
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            if {[string match u_core_mux.* [$inst getName]] || [clock_root $inst] ne "core"} {
                continue
            }
            set times [list [expr {1e9 * [dict get $corners slow]}] [expr {1e9 * [dict get $corners fast]}]]
            if {[[$inst getMaster] isBlock]} {
                dict set srams [$inst getName]/[[$iterm getMTerm] getName] $times
            } else {
                dict lappend leaves [[$iterm getNet] getName] $times
            }
        }
    }
    set means {}
    dict for {net times} $leaves {
        set slow [tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]]
        set fast [tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]]
        dict set means $net [list [expr {$slow / [llength $times]}] [expr {$fast / [llength $times]}]]
    }
    return [list $means $srams]
}

# the cell that drives a pin's net
proc driver_of {pin_name} {
    return [[[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput] getInst]
}

# a cell in front of a leaf buffer's input, or of an SRAM clock pin; insert_buffer numbers the
# names it is given, so the cell is found as the pin's new driver
proc trim_cell {master load_pin name} {
    insert_buffer -buffer_cell $master -load_pins [list [get_pins $load_pin]] -buffer_name $name -net_name ${name}_net
    return [driver_of $load_pin]
}

# Early leaves lifted towards the 99th percentile of the leaves by one small cell ahead of their leaf buffer, no more
# than the trim limit, and the SRAM clocks set the offset before the band. Each cell's delay at slow
# is measured once on the first early leaf.
proc trim_tree {clock tolerance limit cells sram_offset} {
    set design [ord::get_db_block]
    lassign [core_sinks $clock] leaves srams
    set sorted [lsort -real [lmap times [dict values $leaves] {lindex $times 0}]]
    set latest [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
    set early {}
    dict for {net times} $leaves {
        set gap [expr {$latest - [lindex $times 0]}]
        if {$gap > $tolerance} {
            lappend early [list $net $gap]
        }
    }
    puts [format "trim: %d leaves, latest %.3f ns, %d more than %.3f ns early" [dict size $leaves] $latest [llength $early] $tolerance]
    puts "trim: leaf means at slow, percentiles 0 1 10 50 90 99 100: [lmap q {0 0.01 0.1 0.5 0.9 0.99 1.0} {format %.3f [lindex $sorted [expr {int($q * ([llength $sorted] - 1))}]]}]"


    # each cell's delay, measured in front of the earliest leaf's buffer
    set early [lsort -real -decreasing -index 1 $early]
    set probe_net [lindex $early 0 0]
    set probe_driver [[[$design findNet $probe_net] getFirstOutput] getInst]
    set probe_pin [$probe_driver getName]/A
    set delays {}
    foreach master $cells {
        set before [lindex [dict get $leaves $probe_net] 0]
        set probe [trim_cell $master $probe_pin trim_probe]
        estimate_parasitics -placement
        lassign [core_sinks $clock] measured
        dict set delays $master [expr {[lindex [dict get $measured $probe_net] 0] - $before}]
        take_out $probe
        estimate_parasitics -placement
    }
    puts "trim cell delays at slow: $delays"

    # the largest cell that fits each gap, within the limit
    set added 0
    foreach entry $early {
        lassign $entry net gap
        set best ""
        foreach master $cells {
            set delay [dict get $delays $master]
            if {$delay <= min($gap + $tolerance / 2.0, $limit) && ($best eq "" || $delay > [dict get $delays $best])} {
                set best $master
            }
        }
        if {$best eq ""} {
            continue
        }
        set driver [[[$design findNet $net] getFirstOutput] getInst]
        trim_cell $best [$driver getName]/A trim_$added
        incr added
    }
    estimate_parasitics -placement

    # SRAM clocks the offset ahead of the registers' band, by cells in front of those that are early
    lassign [core_sinks $clock] leaves srams
    set first [tcl::mathfunc::min {*}[lmap times [dict values $leaves] {lindex $times 0}]]
    set target [expr {$first - $sram_offset}]
    set sram_cells 0
    dict for {pin times} $srams {
        set gap [expr {$target - [lindex $times 0]}]
        set best ""
        foreach master $cells {
            set delay [dict get $delays $master]
            if {$delay <= $gap + 0.05 && ($best eq "" || $delay > [dict get $delays $best])} {
                set best $master
            }
        }
        if {$best ne "" && $gap > 0.05} {
            trim_cell $best $pin trim_sram_$sram_cells
            incr sram_cells
        }
    }
    estimate_parasitics -placement
    lassign [core_sinks $clock] leaves srams
    set slow [lmap times [dict values $leaves] {lindex $times 0}]
    puts [format "trim: %d cells on leaves, %d on SRAM clocks; registers %.3f to %.3f ns at slow" \
        $added $sram_cells [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
    dict for {pin times} $srams {
        puts [format "trim: %s at %.3f ns" $pin [lindex $times 0]]
    }
    return $added
}
