read_db $::env(DATABASE)
set block [ord::get_db_block]
set fault $::env(FAULT)

# a ring pin moved to the south edge
if {$fault eq "pin_side"} {
    set bterm [$block findBTerm clk_hi]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    place_pin -pin_name clk_hi -layer Metal2 -location [list [expr {[$box xMin] / 1000.0}] 0.0] \
        -pin_size {0.2 0.72} -force_to_die_boundary
}

# the first memory turned so that its pins face the wrong way
if {$fault eq "orientation"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x [$box xMin]
            set y [$box yMin]
            $inst setPlacementStatus PLACED
            $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            break
        }
    }
}

# every keep-out removed
if {$fault eq "keep_out"} {
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

# one scan flop with its test enable cut from scan_en
if {$fault eq "scan"} {
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            [$inst findITerm SCE] disconnect
            break
        }
    }
}

write_db $::env(OUT)
