set block $::env(BLOCK)
set corner $::env(CORNER)
set folder build/$block/final
if {[info exists ::env(FINAL_DIR)]} {
    set folder $::env(FINAL_DIR)
}

# The kit's OpenRCX rules are its nominal corner and model no vias. Its max and min Magic rules put
# the total capacitance of a Metal2 to Metal5 wire about 11% above and below nominal, and the sheet
# resistance of those layers 17% (103 and 73 against 88 mohm a square, as in the corners of the
# kit's Magic extraction), so slow and fast scale the nominal extraction by those factors. The cuts
# take the same corners: Via1 to Via4 have 9 ohm nominal (as in the ITF), 20 high (as in the
# technology LEF) and 5 low, which makes a slow net's resistance about twice its nominal.
set factors {
    slow {1.17 1.11}
    typ {1.0 1.0}
    fast {0.83 0.89}
}
set cut_ohms {
    slow {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    typ {Via1 9.0 Via2 9.0 Via3 9.0 Via4 9.0 TopVia1 2.2 TopVia2 1.1}
    fast {Via1 5.0 Via2 5.0 Via3 5.0 Via4 5.0 TopVia1 1.0 TopVia2 0.5}
}
if {![dict exists $factors $corner]} {
    error "corner $corner is none of [dict keys $factors]"
}
lassign [dict get $factors $corner] res_factor cap_factor
set cut_ohms [dict get $cut_ohms $corner]

if {![file exists $folder/final.odb]} {
    error "$folder/final.odb not found"
}
read_db $folder/final.odb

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

write_spef $folder/${block}_$corner.spef.part
file rename -force $folder/${block}_$corner.spef.part $folder/${block}_$corner.spef
