# The time from a reset pin's fall to the fall of each port that it closes, through the asynchronous
# clear of the port's register, on the flat layout (max delays of the session's corner). A port is
# closed "at once" in the RTL; on the layout the bench judges it closed from this time on.
set sta_preset_clear_arcs_enabled 1
source flow/reports/session.tcl

set output $::env(OUTPUT)
set worst 0.0
set lines {}
foreach {reset port} {lrst_n lnk0_valid lrst_n lnk1_valid lrst_n lnk2_valid lrst_n lnk3_valid
                       rst_n tin_ready mrst_n tin_ready} {
    set ends [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -path_delay max -unconstrained]
    if {[llength $ends] == 0} {
        error "no path from $reset to $port through an asynchronous clear"
    }
    set points [get_property [lindex $ends 0] points]
    set arrival [get_property [lindex $points end] arrival]
    if {![string is double -strict $arrival] || $arrival <= 0.0} {
        error "unparsed arrival '$arrival' from $reset to $port"
    }
    lappend lines "$reset $port [format %.4f $arrival]"
    set worst [expr {max($worst, $arrival)}]
}
set file [open $output.part w]
foreach line $lines {
    puts $file $line
}
puts $file "worst [format %.4f $worst]"
close $file
file rename -force $output.part $output
puts "written $output"
