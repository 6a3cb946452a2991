# the top's final stage: the same as the head's, with the heads' layouts streamed in
source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $build/electrical/electrical.odb
set ::clock_tree_built 1
read_constraints $main_mode

# the global route stage holds its hold buffers with dont_touch, which global_connect passes by:
# release them and tie every cell to the supplies before writing
foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
}
global_connect

file mkdir $build/final
write_def $build/final/final.def
write_verilog $build/final/final.v
write_stage $build/final/final.odb

# GDS from the DEF with the kit's technology copied beside it, whose relative paths count from there
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
foreach file {sg13g2.lyt sg13g2.lyp sg13g2.map} {
    file copy -force $klayout_tech/$file $build/final/$file
}
set lefs {}
foreach file [lef_files] {
    lappend lefs [file normalize $file]
}
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $srams {
    lappend layouts $kit/sg13g2_sram/gds/$macro.gds
}
# the heads' own GDS, whose top cell carries the head's name
foreach macro $hard_blocks {
    lappend layouts [file normalize build/$macro/final/final.gds]
}
exec klayout -zz -rd lyt=[file normalize $build/final/sg13g2.lyt] -rd map_file=[file normalize $build/final/sg13g2.map] \
    -rd def_path=[file normalize $build/final/final.def] -rd lefs=[join $lefs ,] -rd layouts=[join $layouts ,] \
    -rd out=[file normalize $build/final/final.gds.part] -r flow/lib/stream.py >@ stdout
file rename -force $build/final/final.gds.part $build/final/final.gds
