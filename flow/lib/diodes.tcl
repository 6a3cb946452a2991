# a diode beside every data input of the block, since the top's router and sign-off see no gate
# behind a hardened block's pin and a long top wire into it could break the antenna rule
proc port_diodes {skip} {
    set design [ord::get_db_block]
    set core [$design getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach bterm [$design getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set inst [odb::dbInst_create $design $master port_diode_[string map {[ _ ] _} [$bterm getName]]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$bterm getNet]
        incr count
    }
    puts "port diodes: $count"
    return $count
}

# a diode beside every cell input that a data input of the block drives: the sign-off DRC counts a
# diode only from the metal that joins it to the gate, and the router may join the pin's own diode
# only through a layer above the one that joins the pin to the gate (on fss_top_route_17 the top's
# Metal2 wire into a head pin reached the input buffer's gate at 220 times its area with no diode
# joined at Metal2). A diode beside the gate is joined by the cell's own short wire
proc gate_diodes {skip} {
    set design [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach bterm [$design getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp" || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            lassign [$inst getLocation] x y
            set diode [odb::dbInst_create $design $master gate_diode_$count]
            $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$bterm getNet]
            incr count
        }
    }
    puts "gate diodes: $count"
    return $count
}

# diodes on the nets across the edge of each macro, an SRAM or a hardened block, whose view shows
# the router and check_antennas only part of the metal and the gates behind its pins: one beside
# every data input pin, just outside the macro edge nearest the pin (the legaliser moves it to the
# nearest free site), and one beside every cell input that a macro output drives, since the
# driver inside the macro counts only from the metal that joins it. An SRAM's own wire from its
# pin to its gates takes up to 41% of the antenna limit. The clock pins are left out: each is
# driven by a clock tree leaf beside it
proc macro_diodes {skip} {
    set design [ord::get_db_block]
    set core [$design getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set pins 0
    set gates {}
    foreach inst [$design getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skip} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {[$load getIoType] eq "INPUT" && ![[$cell getMaster] isBlock]
                            && [[$cell getMaster] getName] ne "sg13g2_antennanp"} {
                        dict set gates "[$cell getName]/[[$load getMTerm] getName]" [list $cell $net]
                    }
                }
                continue
            }
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
            switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 {set y [expr {[$box yMin] - $height}]}
                1 {set y [$box yMax]}
                2 {set x [expr {[$box xMin] - $width}]}
                3 {set x [$box xMax]}
            }
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
            set diode [odb::dbInst_create $design $master macro_pin_diode_$pins]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr pins
        }
    }
    set count 0
    dict for {name entry} $gates {
        lassign $entry cell net
        lassign [$cell getLocation] x y
        set diode [odb::dbInst_create $design $master macro_load_diode_$count]
        $diode setLocation [expr {min($x + [[$cell getMaster] getWidth], [$core xMax] - $width)}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    puts "macro diodes: $pins beside input pins, $count beside gates that outputs drive"
    return [expr {$pins + $count}]
}
