source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
load_database $build/route/global.odb
set_dont_use $dont_use
set ::clock_tree_built 1

# fill before the router, so that it sees every site taken; the kit's decap cells are left out
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -droute_end_iter 64 \
    -output_drc $build/route/drc.rpt -verbose 1

# the routed wires of the long buses break antenna rules that the global route's estimate met
# (23 nets at ratios up to 241 in the first routed top): diodes where the fill makes room, then
# a second pass of the router over the changed nets
check_antennas -report_file $build/route/antenna_first.rpt
remove_fillers
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -droute_end_iter 64 \
    -output_drc $build/route/drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.rpt
check_supplies $build/route

# the database before extraction, which drops the router's patches
write_stage $build/route/detail.odb

# the summary on extracted wires at every corner, as in the per-corner SPEF
source flow/lib/corner_rc.tcl
annotate_corners $build/route/spef
read_constraints $main_mode
report_stage $build/route detail

# the routed picture for the run records
set lefs {}
foreach file [lef_files] {
    lappend lefs [file normalize $file]
}
exec klayout -zz -rd def_path=$build/route/detail.def -rd out=$build/route/detail_routed.png -rd lefs=[join $lefs ,] \
    -rd width=1000 -r flow/lib/route_image.py
