source flow/lib/setup.tcl
load_database $build/final/final.odb
read_constraints views
source /opt/signoff/sdc.tcl

# arcs carry the built tree's latency at this corner
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set corner [lindex $corners 0]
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
