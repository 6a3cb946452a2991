# Corner parasitics, shared by the per-corner SPEF and the head's timing views, so that the views'
# arcs and latencies carry the same wires as the SPEF that flat timing and sign-off read.
#
# The kit's OpenRCX rules are its nominal corner and model no vias. Its max and min Magic rules put
# the total capacitance of a Metal2 to Metal5 wire about 11% above and below nominal, and the sheet
# resistance of those layers 17% (103 and 73 against 88 mohm a square, as in the corners of the
# kit's Magic extraction), so slow and fast scale the nominal extraction by those factors. The cuts
# take the same corners: Via1 to Via4 have 9 ohm nominal (as in the ITF), 20 high (as in the
# technology LEF) and 5 low, which makes a slow net's resistance about twice its nominal.
set corner_rc_factors {
    slow {1.17 1.11}
    typ {1.0 1.0}
    fast {0.83 0.89}
}
set corner_cut_ohms {
    slow {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    typ {Via1 9.0 Via2 9.0 Via3 9.0 Via4 9.0 TopVia1 2.2 TopVia2 1.1}
    fast {Via1 5.0 Via2 5.0 Via3 5.0 Via4 5.0 TopVia1 1.0 TopVia2 0.5}
}

# extracts the loaded database's wires at one corner; the cut values are set in the loaded
# technology only, which no stage writes back
proc extract_corner {corner} {
    if {![dict exists $::corner_rc_factors $corner]} {
        error "corner $corner is none of [dict keys $::corner_rc_factors]"
    }
    lassign [dict get $::corner_rc_factors $corner] res_factor cap_factor
    set cut_ohms [dict get $::corner_cut_ohms $corner]

    # adjust_rc scales every resistor, vias included, so each cut is set to its corner's value over
    # the wire factor. A technology via counts as its cuts in parallel.
    set tech [ord::get_db_tech]
    dict for {name ohms} $cut_ohms {
        [$tech findLayer $name] setResistance [expr {$ohms / $res_factor}]
    }
    foreach via [$tech getVias] {
        set cuts {}
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                lappend cuts [[$box getTechLayer] getName]
            }
        }
        set layer [lindex $cuts 0]
        if {[dict exists $cut_ohms $layer]} {
            $via setResistance [expr {[dict get $cut_ohms $layer] / [llength $cuts] / $res_factor}]
        }
    }

    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor
}

# extract_parasitics alone leaves the timer's nets unannotated in this OpenROAD (the head's views
# were written with pin loads only: 14,951 of its drivers unannotated, and the slow view's mean
# clk_hi latency 1.94 ns against 2.79 ns on the SPEF), so each corner is written as SPEF and read
# back. The session fails where more than 2% of the cells' drivers stay unannotated.
proc annotate_corners {dir} {
    file mkdir $dir
    foreach corner $::corners {
        extract_corner $corner
        write_spef $dir/$corner.spef
        read_spef -corner $corner $dir/$corner.spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        error "parasitic annotation: unparsed report '$report'"
    }
    set limit [expr {0.02 * [llength [[ord::get_db_block] getInsts]]}]
    if {$unannotated > $limit} {
        error "parasitic annotation: $unannotated drivers unannotated, more than $limit"
    }
    puts "parasitics of [join $::corners {, }] read from $dir; $unannotated drivers unannotated"
}
