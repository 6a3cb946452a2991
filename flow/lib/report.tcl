# timing at the slow corner for setup and at every corner for hold, area, and a picture of the stage
proc report_stage {dir stage} {
    file mkdir $dir
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 -scenes slow > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 3 > $dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set file [open $dir/$stage.summary w]
    puts $file "stage $stage"
    puts $file "setup_wns_ns [format %.3f [worst_slack -max]]"
    puts $file "setup_tns_ns [format %.3f [total_negative_slack -max]]"
    puts $file "hold_wns_ns [format %.3f [worst_slack -min]]"
    puts $file "cells $cells"
    puts $file "cell_area_um2 [format %.0f $cell_area]"
    puts $file "macro_area_um2 [format %.0f $macro_area]"
    puts $file "core_area_um2 [format %.0f $core_area]"
    puts $file "utilisation [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
    close $file
    puts [read [open $dir/$stage.summary]]

    # klayout takes relative LEF paths from the DEF's folder
    set lefs {}
    foreach file [lef_files] {
        lappend lefs [file normalize $file]
    }
    write_def $dir/$stage.def
    exec klayout -zz -rd def_path=$dir/$stage.def -rd out=$dir/$stage.png -rd lefs=[join $lefs ,] \
        -rd width=1200 \
        -r flow/lib/image.py
}
