# Clock latency at register clock pins as the clock report (flow/reports/clock_report.tcl) judges
# it: the arrival of the clock's rising edge at the pin, midway between early and late arrival.
# Sign-off's helper ::clock_arrival::latencies reads each register at its active edge, which for
# a lockup latch (sg13g2_dllrq_1) is the falling edge of GATE_N. Where the two edges' latencies
# differ, a tree balanced by the active edge puts the latch off the band that the report judges.
# In run fss_top_route_13, where the leaf balance ran (tree stage, func_lo, estimated wires, slow),
# the falling edge reached scan_lockup_6 at 1.964 ns and the rising edge at 2.116 ns, against
# 2.064 ns for the latest of mclk's 427 flip-flops: balanced by the falling edge, with three
# buffers, the latch was left 0.05 ns after them by the rising edge, and 0.15 ns after them once
# routed, which set scan_clk's skew in shift (0.688 ns against 0.6).

# {clock {pin {corner seconds}}}, the shape of ::clock_arrival::latencies: for each register clock
# pin of a cell not in skip that has an active edge, each clock's rising edge at the source, at
# either transition of the pin
proc rising_latencies {{skip {}}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $skip} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        if {[::clock_arrival::active_edge $vertex] eq ""} {
            continue
        }
        set times {}
        foreach side {min max} {
            foreach transition {rise fall} {
                dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
                    lassign $key clock corner source
                    if {$source eq "rise"} {
                        dict lappend times [list $clock $corner] $time
                    }
                }
            }
        }
        dict for {key values} $times {
            lassign $key clock corner
            dict set found $clock $pin $corner \
                [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
    }
    return $found
}
