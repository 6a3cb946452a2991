source flow/lib/setup.tcl
load_database $build/final/final.odb
read_constraints views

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
