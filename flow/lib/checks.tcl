# every endpoint timed in the main mode; check_setup also lists those that only a set_max_delay bounds
proc check_endpoints {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints
    set log [utl::teeStringEnd]
    set open {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+/\S+|\S+)$} $line -> name]} {
            continue
        }
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        if {![llength $pins] || [get_property [lindex $pins 0] slack_max] >= 1e29} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "unconstrained endpoints: [join [lrange $open 0 19] { }]"
    }
}

# macros legal on their own before the cells are placed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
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
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro [$inst getName] is not fixed in place"
        }
        if {[lsearch -exact $listed " [$inst getName]"] >= 0} {
            error "macro [$inst getName] fails check_placement"
        }
    }
}

# both supplies reach every macro pin, and every cell once the cells sit in rows
proc check_supplies {dir args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $dir/$net.grid.rpt {*}$args
    }
}
