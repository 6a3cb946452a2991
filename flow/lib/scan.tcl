source flow/lib/setup.tcl
load_database $build/floorplan/floorplan.odb

# scan flops in place of plain ones, so that placed timing sees their setup and size; the
# registers inside each glitch-free mux run on the raw clocks and stay unscanned
set mux_cells {}
foreach gate [get_cells -quiet *u_gate_hi] {
    set prefix [string range [get_full_name $gate] 0 end-[string length u_gate_hi]]
    lappend mux_cells {*}[get_cells $prefix*]
}
set_dont_touch $mux_cells
scan_replace
unset_dont_touch $mux_cells

# every scan flop and clock gate takes its test enable from scan_en; chains are stitched after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && $master ne "sg13g2_slgcp_1"} {
        continue
    }
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        $pin disconnect
        set left [$net getITerms]
        if {[llength $left] == 1 && [[[[lindex $left 0] getInst] getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy [[lindex $left 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    $pin connect $scan_enable
}

write_stage $build/scan/scan.odb
