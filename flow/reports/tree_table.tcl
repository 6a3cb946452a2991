source flow/lib/setup.tcl
source flow/lib/report.tcl
load_database $::env(DATABASE)
set mode $::env(MODE)
set report $::env(REPORT)
set ::clock_tree_built 1
read_constraints $mode
source /opt/signoff/sdc.tcl
source flow/lib/arrival.tcl
set_propagated_clock [all_clocks]
# on a routed level the table reads its per-corner SPEF (SPEF_PREFIX + corner + .spef) instead of
# the placement estimates
if {[info exists ::env(SPEF_PREFIX)]} {
    foreach corner {slow fast} {
        if {![file exists $::env(SPEF_PREFIX)$corner.spef]} {
            error "tree table: no $::env(SPEF_PREFIX)$corner.spef"
        }
        read_spef -corner $corner $::env(SPEF_PREFIX)$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set design [ord::get_db_block]
set judged {slow fast}

# group of a sink: the top's tap region and clock gate, the head's root
proc sink_group {inst} {
    if {$::block eq "fss_head"} {
        if {[info commands clock_root] eq ""} {
            source flow/lib/roots.tcl
        }
        set root [clock_root $inst]
        return [expr {$root eq "" ? "port" : $root}]
    }
    set pin [$inst findITerm CLK]
    foreach name {A_CLK GATE_N} {
        if {$pin eq "NULL"} {
            set pin [$inst findITerm $name]
        }
    }
    # walk up to the first cell named by the tree
    while {1} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set cell [$driver getInst]
        if {[regexp {^clock_(unit|level|tap)_(\d+)} [$cell getName] -> kind index]} {
            return [$cell getName]
        }
        if {[regexp {^(u_seq_scan_mux|u_mclk_scan_mux|u_core_scan_mux)} [$cell getName] -> root]} {
            return $root
        }
        set input ""
        foreach name {A CLK} {
            if {[$cell findITerm $name] ne "NULL"} {
                set input [$cell findITerm $name]
                break
            }
        }
        if {$input eq ""} {
            return [$cell getName]
        }
        set pin $input
    }
}

# head bands below each clock pin, from the head's views: {clock {corner {mean min max}}}
set head_bands {}
if {$block eq "fss_top"} {
    foreach corner $judged {
        set file [open build/fss_head/abstract/latency_$corner.rpt]
        foreach line [split [string trim [read $file]] \n] {
            lassign $line clock mean count low high
            if {$high eq ""} {
                error "latency_$corner.rpt has no band for $clock"
            }
            dict set head_bands $clock $corner [list $mean $low $high]
        }
        close $file
    }
}

set skip [lsearch -all -inline -not [::clock_arrival::macros] RM_IHPSG13_*]
set rows {}
dict for {clock pins} [rising_latencies $skip] {
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[string match u_core_mux.* [$inst getName]]} {
            continue
        }
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
        set group [sink_group $inst]
        foreach corner $judged {
            if {[dict exists $corners $corner]} {
                lappend rows [list $clock $corner $kind $group [expr {1e9 * [dict get $corners $corner]}] [$inst getName]]
            }
        }
    }
}

# the heads: arrival at each copy's clock pin plus its own band
if {$block eq "fss_top"} {
    foreach head {u_head0 u_head1 u_head2 u_head3} {
        foreach clock [dict keys $head_bands] {
            set vertex [lindex [[get_pins $head/$clock] vertices] 0]
            set times [::clock_arrival::at_vertex $vertex rise 1]
            dict for {name corners} $times {
                if {$name ne $clock} {
                    continue
                }
                foreach corner $judged {
                    lassign [dict get $head_bands $clock $corner] mean low high
                    set pin_time [expr {1e9 * [dict get $corners $corner]}]
                    lappend rows [list $clock $corner register $head [expr {$pin_time + $low}] $head/low]
                    lappend rows [list $clock $corner register $head [expr {$pin_time + $high}] $head/high]
                }
            }
        }
    }
}

proc span {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set file [open $report w]
puts $file "mode $mode, [expr {[info exists ::env(SPEF_PREFIX)] ? "routed wires from $::env(SPEF_PREFIX)CORNER.spef" : "estimated wires"}], latency from the clock port in ns"
puts $file [format "%-9s %-5s %7s %8s %8s %7s %8s %8s %8s" clock corner sinks "band lo" "band hi" width "sram lo" "sram hi" insertion]
set clocks [lsort -unique [lmap row $rows {lindex $row 0}]]
foreach clock $clocks {
    foreach corner $judged {
        set registers {}
        set srams {}
        foreach row $rows {
            lassign $row name row_corner kind group time
            if {$name ne $clock || $row_corner ne $corner} {
                continue
            }
            if {$kind eq "sram"} {
                lappend srams $time
            } else {
                lappend registers $time
            }
        }
        if {![llength $registers]} {
            continue
        }
        lassign [span $registers] low high
        set sram_low - 
        set sram_high -
        if {[llength $srams]} {
            lassign [span $srams] sram_low sram_high
            set sram_low [format %.3f $sram_low]
            set sram_high [format %.3f $sram_high]
        }
        set insertion [tcl::mathfunc::max {*}[concat $registers $srams]]
        puts $file [format "%-9s %-5s %7d %8.3f %8.3f %7.3f %8s %8s %8.3f" $clock $corner \
            [expr {[llength $registers] + [llength $srams]}] $low $high [expr {$high - $low}] $sram_low $sram_high $insertion]
    }
}

# bands by group at slow: tap regions and units at the top, roots in the head
puts $file ""
puts $file [format "%-9s %-5s %-34s %6s %8s %8s %8s" clock corner group sinks low high mean]
foreach clock $clocks {
    foreach corner $judged {
        set groups {}
        foreach row $rows {
            lassign $row name row_corner kind group time
            if {$name eq $clock && $row_corner eq $corner} {
                dict lappend groups "$group $kind" $time
            }
        }
        foreach key [lsort [dict keys $groups]] {
            set times [dict get $groups $key]
            lassign [span $times] low high
            puts $file [format "%-9s %-5s %-34s %6d %8.3f %8.3f %8.3f" $clock $corner $key [llength $times] $low $high \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
    }
}

# duty cycle at the glitch-free muxes' outputs: the falling edge's latency against the rising one's,
# and the shorter phase that leaves of half the period; the heads' muxes inside them are read in
# the head's own table
set mux_pins {u_core_mux.u_join/X}
puts $file ""
puts $file [format "%-22s %-9s %-5s %9s %9s %9s %9s" "mux output" clock corner "rise ns" "fall ns" "fall-rise" "shorter"]
foreach pin $mux_pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set rise [::clock_arrival::at_vertex $vertex rise 1]
    set fall [::clock_arrival::at_vertex $vertex fall 1]
    dict for {clock corners} $rise {
        set period [expr {[sta::time_sta_ui [[sta::find_clock $clock] period]]}]
        foreach corner $judged {
            if {![dict exists $fall $clock $corner] || ![dict exists $corners $corner]} {
                continue
            }
            set rise_time [expr {1e9 * [dict get $corners $corner]}]
            set fall_time [expr {1e9 * [dict get $fall $clock $corner]}]
            puts $file [format "%-22s %-9s %-5s %9.3f %9.3f %9.3f %9.3f" $pin $clock $corner $rise_time $fall_time \
                [expr {$fall_time - $rise_time}] [expr {$period / 2.0 - abs($fall_time - $rise_time)}]]
        }
    }
}
if {$block eq "fss_top"} {
    foreach head {u_head0 u_head1 u_head2 u_head3} {
        foreach clock {clk_hi lclk} {
            set vertex [lindex [[get_pins $head/$clock] vertices] 0]
            set rise [::clock_arrival::at_vertex $vertex rise 1]
            set fall [::clock_arrival::at_vertex $vertex fall 1]
            foreach corner $judged {
                if {![dict exists $rise $clock $corner] || ![dict exists $fall $clock $corner]} {
                    continue
                }
                set rise_time [expr {1e9 * [dict get $rise $clock $corner]}]
                set fall_time [expr {1e9 * [dict get $fall $clock $corner]}]
                puts $file [format "%-22s %-9s %-5s %9.3f %9.3f %9.3f %9s" $head/$clock $clock $corner $rise_time $fall_time \
                    [expr {$fall_time - $rise_time}] pin]
            }
        }
    }
}

# cells of the clock network by kind
set kinds {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind ""
    switch -regexp -- $name {
        {^clock_unit_\d+_gate$} { set kind [expr {[[$inst findITerm GATE] getNet] ne "NULL" && [string match clock_unit_*_high [[[$inst findITerm GATE] getNet] getName]] ? "free pair gate" : "gate clone"}] }
        {^clock_unit_\d+_tie$} { set kind "free pair tie" }
        {^clock_unit_\d+$} { set kind "unit buffer" }
        {^clock_level_} { set kind "level buffer" }
        {^clock_leaf_} { set kind "leaf buffer" }
        {^clock_(ring|coder|root|split)} { set kind "core H-tree buffer" }
        {^(clk_hi|lclk|scan_clk)_(trunk|hub|h)_} { set kind "trunk and H inverter" }
        {^(clk_hi|lclk|scan_clk)_stub_} { set kind "stub inverter" }
        {^seq_delay_|^scan_clk_mclk_delay_|_delay_|^balance_|^trim_} { set kind "clock delay or balance cell" }
        {^clkbuf_|^clock_split_} { set kind "tree builder buffer" }
        {^sram_hold_} { set kind "SRAM hold cell" }
    }
    if {$kind eq "" && [string match *lgcp* $master]} {
        set kind "synthesis clock gate"
    }
    if {$kind ne ""} {
        dict incr kinds $kind
    }
}
puts $file ""
dict for {kind count} $kinds {
    puts $file [format "%-30s %6d" $kind $count]
}

# the slowest and fastest sinks by name, for the paths behind the band's edges
puts $file ""
foreach clock $clocks {
    set slow_rows [lsort -real -index 4 [lmap row $rows {expr {[lindex $row 0] eq $clock && [lindex $row 1] eq "slow" ? $row : [continue]}}]]
    foreach row [concat [lrange $slow_rows 0 4] [lrange $slow_rows end-4 end]] {
        puts $file [format "%-9s %-5s %-8s %8.3f %s (%s)" {*}[lrange $row 0 2] [lindex $row 4] [lindex $row 5] [lindex $row 3]]
    }
}
close $file
puts [read [open $report]]
