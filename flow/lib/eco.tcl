source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corner_rc.tcl
load_database $::env(INPUT)
set_dont_use $dont_use
set ::clock_tree_built 1

# extracted wires, then one mode's constraints; each mode is a session of its own
annotate_corners $build/eco/spef_$::env(MODE)
set mode $::env(MODE)
read_constraints $mode
report_worst_slack -max
report_worst_slack -min

# cells as they stand, to find what the repair adds, resizes or moves
set design [ord::get_db_block]
set before {}
foreach inst [$design getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set setup_misses [expr {[worst_slack -max] < 0}]
set hold_misses [expr {[worst_slack -min] < 0.05}]
if {!$setup_misses && !$hold_misses} {
    puts "eco $mode: nothing to repair"
    write_stage $::env(OUTPUT)
    exit
}

remove_fillers
global_route -start_incremental
if {$setup_misses} {
    repair_timing -setup -repair_tns 100 -max_passes 10
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

# only new and resized cells move in legalisation
set changed {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement $legal_displacement
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed or moved are routed again
set nets {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco $mode: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco/congestion_$mode.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# the router cannot read back some of its own wires at port and macro pins (DRT-1010, a
# non-orthogonal wire), so those nets lose their wires and are routed again, as is any other that
# it names
set edge_nets 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set edge [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            set edge 1
        }
    }
    if {$edge} {
        odb::dbWire_destroy [$net getWire]
        incr edge_nets
    }
}
puts "eco $mode: $edge_nets nets at ports and macros routed again"
for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter 64 -output_drc $build/eco/drc_$mode.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set names {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
        lappend names $name
    }
    if {![llength $names] || $round >= 6} {
        error "detailed routing failed: $message"
    }
    foreach name [lsort -unique $names] {
        set wire [[$design findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco $mode: [llength [lsort -unique $names]] nets unrouted after DRT-1010, routing again"
}
check_antennas -report_file $build/eco/antenna_$mode.rpt
check_supplies $build/eco
write_stage $::env(OUTPUT)

annotate_corners $build/eco/spef_$mode
report_stage $build/eco $mode
