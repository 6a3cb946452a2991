source flow/reports/session.tcl

set dir build/reports/flat
if {[info exists ::env(REPORT_DIR)]} {
    set dir $::env(REPORT_DIR)
}
file mkdir $dir
set report $dir/${mode}_$corner.rpt

# worst slack and total negative slack of each check
set figures {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} {
        error "no $check paths are timed in $mode at $corner"
    }
    dict set figures $check [list $worst [total_negative_slack -$side]]
}

set file [open $report.part w]
puts $file "Flat timing of $level, mode $mode, $corner corner"
puts $file ""
puts $file "Read, in this order:"
foreach path $inputs {
    puts $file "  $path"
}
foreach note $notes {
    puts $file "Added: $note"
}
puts $file "Clocks are propagated."
puts $file ""
puts $file [format "%-6s %10s %10s" check "WNS ns" "TNS ns"]
dict for {check values} $figures {
    puts $file [format "%-6s %10.3f %10.3f" $check {*}$values]
}
close $file

# the 10 worst paths of each check, reported at once, since a later search frees the path ends
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
foreach {check side} {setup max hold min} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack] 0 9]
    set file [open $report.part a]
    puts $file "\nThe [llength $ends] worst $check paths\n"
    close $file
    sta::redirect_file_append_begin $report.part
    sta::report_path_ends $ends
    sta::redirect_file_end
}

set file [open $report.part a]
dict for {check values} $figures {
    set worst [lindex $values 0]
    puts $file [format "verdict %s %s_wns %.3f ns %s" $mode/$corner $check $worst [expr {$worst < 0 ? "miss" : "met"}]]
}
close $file
file rename -force $report.part $report
puts "$report written"
