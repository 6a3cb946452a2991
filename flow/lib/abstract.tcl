source flow/lib/setup.tcl
source flow/lib/corner_rc.tcl
load_database $build/final/final.odb
read_constraints views
source /opt/signoff/sdc.tcl

# arcs carry the built tree's latency at this corner, on the corner's wires as in the per-corner
# SPEF (corner_rc.tcl). Written with extract_parasitics alone, the views had no wires at all: the
# slow view put the head's clk_hi registers 0.85 ns earlier than flat timing on the SPEF found
# them (1.94 against 2.79 ns mean), and the top's trunk was balanced to that
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "a timing view is written in a session of one corner, not $corners"
}
annotate_corners $build/abstract
file mkdir $build/abstract
write_timing_model -library_name ${block}_$corner -cell_name $block $build/abstract/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$block.lef
}

# mean latency from each clock pin to the tree's registers, which the top's trunk taps are
# delayed against; the registers inside the glitch-free mux run on the raw clocks and are left out
set sums {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        if {[string match u_core_mux.* [get_full_name $pin]]} {
            continue
        }
        dict lappend sums $clock [dict get $corners $corner]
    }
}
set file [open $build/abstract/latency_$corner.rpt w]
dict for {clock times} $sums {
    puts $file [format "%s %.4f %d" $clock [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}
close $file
puts [read [open $build/abstract/latency_$corner.rpt]]
