# outline: 1,300 by 760 um, rows 5 um inside for the pins
initialize_floorplan -site CoreSite -die_area {0 0 1300 760} -core_area {5 5 1295 755}
make_kit_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# replay buffer along the south edge, pins facing north to link_tx
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $srams} {
        lappend replay $inst
    }
}
foreach inst $replay {
    $inst setOrient MX
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus FIRM
    keep_out $inst 0 0 20 20
}
cut_rows

# ring, clock and control pins on the north edge, facing the ring channel
set north [port_names {pay_* dsc_* commit_* passed_* quiesce idle link_restart
    clk_hi lclk scan_clk rst_n hsel* head_id* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north -region top:*

# link pins on the south edge, beside the replay buffer
set sram_east [expr {[[[lindex $replay end] getBBox] xMax] / $dbu}]
set south [port_names {lnk_* lrst_n}]
set_io_pin_constraint -pin_names $south -region "bottom:[expr {$sram_east + 40}]-1280"
place_pins -hor_layers Metal3 -ver_layers Metal2
