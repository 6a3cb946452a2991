# The main mode's post-route repair, with stronger drivers on the paths that still miss setup ahead
# of its timing repair. The repair's own moves judge a net that they change from placement: on
# fss_top_route_7 four sessions of it stalled at -0.22 ns behind an sg13g2_nand4_1 that drove a
# 350 um routed wire (1.19 ns at slow) and that it never buffered
source flow/lib/strengthen.tcl
rename repair_timing repair_timing_stock
proc repair_timing {args} {
    if {"-setup" in $args} {
        strengthen_paths $::setup_margin 0.4 0.7
    }
    repair_timing_stock {*}$args
}
source flow/lib/eco.tcl
