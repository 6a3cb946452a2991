# Routed length per layer of the top's trunks, H to the heads and core H-trees: the nets that
# flow/fss_top/trunk.tcl and tree.tcl build, chosen by the same names. The lengths are the
# router's own (report_wire_length -detailed_route); any line of its report that is not a net's
# total or a layer's length stops the report, as does a net without routed wires.
source flow/lib/setup.tcl
load_database $::env(DATABASE)
set pattern {^(clk_hi|lclk|scan_clk)_(trunk|hub|h)_|^clock_(ring|coder|root|split)}
set names {}
set unloaded {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp $pattern [$net getName]] || [$net getName] in {clk_hi lclk scan_clk}} {
        # an H-tree tap whose region holds no register drives nothing and has no wire
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unloaded [$net getName]
            continue
        }
        if {[$net getWire] eq "NULL"} {
            error "clock layers: net [$net getName] has no routed wires"
        }
        lappend names [$net getName]
    }
}
if {![llength $names]} {
    error "clock layers: no trunk or H-tree net in $::env(DATABASE)"
}
utl::teeStringBegin
report_wire_length -net $names -detailed_route -verbose
set log [utl::teeStringEnd]
set lengths {}
set total 0.0
set nets 0
foreach line [split $log \n] {
    if {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^\[INFO GRT-0240\] Net (\S+) detailed route wire length: ([0-9.]+)um$} $line -> net length]} {
        incr nets
        set total [expr {$total + $length}]
    } elseif {[regexp {^\s+Layer (\S+):\s+([0-9.]+)um$} $line -> layer length]} {
        if {![dict exists $lengths $layer]} {
            dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    } else {
        error "clock layers: unparsed line '$line'"
    }
}
if {$nets != [llength $names]} {
    error "clock layers: [llength $names] nets asked for, $nets reported"
}
set out [open $::env(REPORT) w]
puts $out "trunk, H and core H-tree nets of $::env(DATABASE): $nets nets, [format %.0f $total] um routed"
puts $out "unloaded, without wires: [llength $unloaded] ([join $unloaded])"
foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    puts $out [format "%-8s %10.0f um %6.1f%%" $layer $length [expr {100.0 * $length / $total}]]
}
close $out
puts [read [open $::env(REPORT)]]
