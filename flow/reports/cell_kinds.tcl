# placed cells of a level by the step that added them, from their instance names and masters;
# a cell that no rule names counts as synthesis
read_db $::env(DATABASE)
set kinds {
    diodes          {master sg13g2_antennanp}
    fill            {master {sg13g2_fill_* sg13g2_decap_*}}
    "gate clones"   {name {clock_unit_*_gate clock_unit_*_tie}}
    "tree buffers"  {name {clkbuf_* clkload* core_htree_* *_spine_* *_tap_* delaybuf_* clock_split* leaf_split_* clk_hi_port* lclk_port* scan_clk_port*
                           clock_root* clock_ring_* clock_coder_* clock_level_* clock_unit_* clock_leaf_* seq_drive* mclk_drive*
                           clk_hi_trunk_* lclk_trunk_* scan_clk_trunk_* clk_hi_hub* lclk_hub* scan_clk_hub*
                           clk_hi_h_* lclk_h_* scan_clk_h_* clk_hi_stub_* lclk_stub_* scan_clk_stub_*}}
    "tree delays"   {name {balance_* *_delay_* link_root_delay_* lclk_mux_delay_* trim_* seq_trim*}}
    "hold cells"    {name {hold* sram_hold_*}}
    lockups         {name {scan_lockup_*}}
    scan            {name {scan_*}}
    "repair cells"  {name {rebuffer* split* wire* max_length* fanout* max_cap* place* clone* gate_clone* buffer* input* output* sizeup* rsz_* load_slew* eco_* strengthen_*}}
}
set counts {}
set unnamed {}
set areas {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set found synthesis
    dict for {kind rule} $kinds {
        lassign $rule field patterns
        set value [expr {$field eq "master" ? [$master getName] : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $value]} {
                set found $kind
                break
            }
        }
        if {$found ne "synthesis"} {
            break
        }
    }
    dict incr counts $found
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $areas $found]} {
        set area [expr {$area + [dict get $areas $found]}]
    }
    dict set areas $found $area
    if {$found eq "synthesis" && ![regexp {^_\d+_$|\.|\$} $name]} {
        dict incr unnamed [regsub {\d+.*$} $name {}]
    }
}
puts [format "%-14s %8s %12s" kind cells "area um2"]
foreach kind [concat synthesis [dict keys $kinds]] {
    if {[dict exists $counts $kind]} {
        puts [format "%-14s %8d %12.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
}
if {[dict size $unnamed]} {
    puts "named by no rule: $unnamed"
}
