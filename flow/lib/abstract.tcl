source flow/lib/setup.tcl
load_database $build/place/detail.odb
read_constraints views
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $build/abstract
write_timing_model -library_name ${block}_$corner -cell_name $block $build/abstract/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$block.lef
}
