# clock root of a register or latch: its clock net traced up through clock gates, buffers and
# delay cells to one of the two scan muxes; empty for a register on a clock port
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm GATE_N]
    }
    if {$pin eq "NULL"} {
        error "[$inst getName]: no clock pin"
    }
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        switch -- [$cell getName] {
            u_core_scan.u_cell { return core }
            u_link_scan.u_cell { return link }
        }
        set master [[$cell getMaster] getName]
        if {[string match *lgcp* $master]} {
            set pin [$cell findITerm CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set pin [$cell findITerm A]
        } else {
            error "[$inst getName]: clock traced to [$cell getName] ($master)"
        }
    }
}

# mean clock latency in ns of the registers behind each root, {root {corner ns}}
proc root_means {} {
    set sums {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set root [clock_root [[sta::sta_to_db_pin $pin] getInst]]
            if {$root eq ""} {
                continue
            }
            dict for {corner time} $corners {
                dict lappend sums [list $root $corner] $time
            }
        }
    }
    set means {}
    dict for {key times} $sums {
        lassign $key root corner
        dict set means $root $corner [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc root_mismatch {means} {
    set worst 0.0
    foreach corner {slow fast} {
        set gap [expr {[dict get $means core $corner] - [dict get $means link $corner]}]
        set worst [expr {max($worst, abs($gap))}]
    }
    return $worst
}

# delay cells between the link scan mux and its tree, the largest first, each kept only while it
# brings the link sinks' mean closer to the core sinks' at both corners
proc delay_link_root {cells} {
    set mux [[ord::get_db_block] findInst u_link_scan.u_cell]
    set count 0
    set means [root_means]
    puts "root means before delay: $means"
    set mismatch [root_mismatch $means]
    foreach cell $cells {
        while {$count < 40} {
            set net [[$mux findITerm X] getNet]
            set name link_root_delay_$count
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name $name -net_name ${name}_net
            estimate_parasitics -placement
            set trial [root_mismatch [root_means]]
            puts "link root: $cell as $name, mismatch $mismatch to $trial ns"
            if {$trial >= $mismatch} {
                foreach pin [[[$mux findITerm X] getNet] getITerms] {
                    if {[$pin getInst] ne $mux} {
                        remove_delay_cell $pin
                    }
                }
                estimate_parasitics -placement
                break
            }
            set mismatch $trial
            incr count
        }
    }
    return $count
}

# the cell that the mux drives is taken out and its loads moved back onto the mux's net
proc remove_delay_cell {pin} {
    set inst [$pin getInst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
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
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}

# The tree builder strings delay buffers on a clock port's net ahead of the glitch-free mux's
# registers, balancing them against the trees as it estimated them before the link root was
# trimmed. In run fss_head_route_4 that put the lclk synchroniser 0.53 ns after the mean of lclk's
# registers at slow, over sign-off's port-skew limit of 0.5 ns, so buffers of that string are
# taken out one at a time while the mux registers' mean stays later than the clock's mean.
proc mux_register_means {clock} {
    set mux {}
    set all {}
    dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        if {$name ne $clock} {
            continue
        }
        dict for {pin corners} $pins {
            set time [expr {1e9 * [dict get $corners slow]}]
            if {[string match u_core_mux.* [get_full_name $pin]]} {
                lappend mux $time
            } else {
                lappend all $time
            }
        }
    }
    if {![llength $mux] || ![llength $all]} {
        error "$clock: no mux registers or no tree registers"
    }
    return [list [expr {[tcl::mathop::+ {*}$mux] / [llength $mux]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

proc align_mux_registers {clock} {
    set design [ord::get_db_block]
    set removed 0
    while {1} {
        lassign [mux_register_means $clock] mux mean
        puts [format "%s mux registers %.3f ns, registers %.3f ns at slow" $clock $mux $mean]
        if {$mux - $mean < 0.1} {
            break
        }
        # first delay buffer of the string, seen from a mux register on this clock
        set buffer {}
        foreach inst [$design getInsts] {
            if {![string match u_core_mux.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            while {$driver ne "NULL"} {
                set cell [$driver getInst]
                if {[string match delaybuf_*_$clock [$cell getName]]} {
                    set buffer $cell
                    break
                }
                if {![string match sg13g2_buf* [[$cell getMaster] getName]]} {
                    break
                }
                set driver [[[$cell findITerm A] getNet] getFirstOutput]
            }
            if {$buffer ne ""} {
                break
            }
        }
        if {$buffer eq "" || $removed >= 40} {
            break
        }
        remove_delay_cell [$buffer findITerm A]
        estimate_parasitics -placement
        incr removed
    }
    return $removed
}
