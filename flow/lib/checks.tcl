# every endpoint timed in the main mode; check_setup also lists those that only a set_max_delay
# bounds, and, until the chains are stitched, the open scan inputs and the scan outputs that a
# head's views leave without an arc
proc check_endpoints {} {
    set stitched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SCD]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set stitched 1
            break
        }
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set log [utl::teeStringEnd]
    set open {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+/\S+|\S+)$} $line -> name]} {
            continue
        }
        if {!$stitched && [string match scan_out* $name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        if {[llength $pins] && [get_property [lindex $pins 0] direction] eq "input"
            && [[sta::sta_to_db_pin [lindex $pins 0]] getNet] eq "NULL"} {
            continue
        }
        if {![llength $pins] || [get_property [lindex $pins 0] slack_max] >= 1e29} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "unconstrained endpoints: [join [lrange $open 0 19] { }]"
    }
}

# macros fixed, inside the core, on the manufacturing grid and apart, before the cells are placed;
# check_placement judges only the cells around them
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    utl::redirectStringBegin
    catch {check_placement -verbose}
    set listed [split [utl::redirectStringEnd] \n]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        if {[lsearch -exact $listed " $name"] >= 0} {
            error "macro $name fails check_placement"
        }
    }
}

# both supplies reach every macro pin, and every cell once the cells sit in rows
proc check_supplies {dir args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $dir/$net.grid.rpt {*}$args
    }
}
