# The tree builder clusters a net's registers only above 200 sinks, so below most of the top's
# clock gates (about 100 registers spread along the strip) it hangs up to eight registers up to
# 1.6 mm apart on one leaf. Routed, those leaves broke the clock-pin slew limit and spread the
# registers' latency by 0.9 ns. Each such leaf's registers are grouped by place, and each group
# gets a buffer at its centre, ahead of the balance step.

proc leaf_groups {loads diameter size} {
    set groups {}
    set loads [lsort -real -index 0 $loads]
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed_x seed_y
        set near {}
        set far {}
        foreach load $loads {
            lassign $load x y
            if {$x - $seed_x <= $diameter && abs($y - $seed_y) <= $diameter / 2.0} {
                lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $load]
            } else {
                lappend far $load
            }
        }
        set near [lsort -real -index 0 $near]
        set group [lmap entry [lrange $near 0 [expr {$size - 1}]] {lindex $entry 1}]
        foreach entry [lrange $near $size end] {
            lappend far [lindex $entry 1]
        }
        lappend groups $group
        set loads [lsort -real -index 0 $far]
    }
    return $groups
}

proc split_wide_leaves {extent diameter size buffer} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]

    # the tree builder's dummy loads go first: some stood 200 um from their leaf's registers, and
    # their branch broke the registers' slew limit. The balance step evens the leaves out instead
    set dummies 0
    foreach inst [$design getInsts] {
        if {[string match clkload* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr dummies
        }
    }

    # a leaf's extent counts its driver too, since a driver far from its registers, or from a
    # single SRAM clock pin, gives the same slew as registers far apart
    set nets {}
    foreach net [$design getNets] {
        set loads {}
        set leaf 1
        set driver [$net getFirstOutput]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            if {$name ni {CLK A_CLK GATE_N} || [string match *lgcp* [[$inst getMaster] getName]] \
                    || [string match u_core_mux.* [$inst getName]]} {
                set leaf 0
                break
            }
            lassign [$pin getAvgXY] found x y
            lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]/$name]
        }
        if {!$leaf || ![llength $loads] || $driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set xs [concat [lmap load $loads {lindex $load 0}] [expr {$driver_x / double($dbu)}]]
        set ys [concat [lmap load $loads {lindex $load 1}] [expr {$driver_y / double($dbu)}]]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $extent} {
            lappend nets [list [$net getName] $loads]
        }
    }

    set added 0
    foreach entry $nets {
        lassign $entry name loads
        foreach group [leaf_groups $loads $diameter $size] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
            # one name at a time: get_pins given a list finds no name with escaped brackets
            set pins {}
            foreach load $group {
                lappend pins [get_pins [lindex $load 2]]
            }
            set first [sta::sta_to_db_pin [lindex $pins 0]]
            set before [[$first getNet] getName]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] -buffer_name leaf_split_$added
            if {[[$first getNet] getName] eq $before} {
                error "leaf $name: no buffer went in ahead of [llength $pins] registers"
            }
            incr added
        }
    }
    puts "wide leaves: $dummies dummy loads removed, [llength $nets] nets over $extent um split among $added buffers"
    return $added
}


# The top's leaves are balanced by the rising edge that the clock report judges (arrival.tcl):
# balance.tcl's root_leaves, which the head's flow reads too, takes sign-off's active edge, the
# falling one at a lockup latch. Each leaf net that it finds keeps its place in the balance, with
# its registers' rising-edge latencies at slow; flip-flops read the same either way.
rename root_leaves root_leaves_active_edge
proc root_leaves {roots} {
    set leaves [root_leaves_active_edge $roots]
    set rising {}
    set blocks [lsearch -all -inline -not [::clock_arrival::macros] RM_IHPSG13_*]
    dict for {clock pins} [rising_latencies $blocks] {
        dict for {pin corners} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [dict exists $leaves [$net getName]] && [dict exists $corners slow]} {
                dict lappend rising [$net getName] [expr {1e9 * [dict get $corners slow]}]
            }
        }
    }
    dict for {name times} $leaves {
        if {![dict exists $rising $name] || [llength [dict get $rising $name]] != [llength $times]} {
            error "leaf $name: [llength $times] active-edge latencies, [expr {[dict exists $rising $name] ? [llength [dict get $rising $name]] : 0}] rising-edge ones"
        }
    }
    return $rising
}

# The tree builder may hang registers on a net that also drives a buffer or a clock gate of a
# deeper branch. The balance step leaves such a net alone, since a buffer on it would delay the
# whole branch, so its registers keep the early arrival of the branch point: on fss_top_route_19 a
# mode sequencer synchroniser register was clocked 0.41 ns before the sequencer's next register.
# The registers of each such net below the given roots get a buffer of their own at their centre,
# which makes them a leaf that the balance step lifts like any other.
proc split_mixed_leaves {roots buffer} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set nets {}
    foreach net [$design getNets] {
        set registers {}
        set branch 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] \
                    || [string match *lgcp* $master]} {
                set branch 1
            } elseif {[[$pin getMTerm] getName] in {CLK GATE_N} && ![string match u_core_mux.* [$inst getName]]} {
                lappend registers $pin
            }
        }
        if {!$branch || ![llength $registers] || [clock_root [[lindex $registers 0] getInst]] ni $roots} {
            continue
        }
        lappend nets [list [$net getName] $registers]
    }
    set added 0
    foreach entry $nets {
        lassign $entry name registers
        set xs {}
        set ys {}
        set pins {}
        foreach pin $registers {
            lassign [$pin getAvgXY] found x y
            lappend xs [expr {$x / double($dbu)}]
            lappend ys [expr {$y / double($dbu)}]
            # one name at a time: get_pins given a list finds no name with escaped brackets
            lappend pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        }
        set at [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set first [lindex $registers 0]
        insert_buffer -buffer_cell $buffer -load_pins $pins -location $at -buffer_name mixed_leaf_$added
        if {[[$first getNet] getName] eq $name} {
            error "net $name: no buffer went in ahead of its [llength $registers] registers"
        }
        puts "mixed leaf: [llength $registers] registers of $name on a buffer of their own"
        incr added
    }
    puts "mixed leaves: $added nets below $roots split"
    return $added
}
