lassign $argv summary
set reports [lrange $argv 1 end]
if {![llength $reports]} {
    error "no reports named"
}

set rows {}
set misses {}
foreach report $reports {
    if {![file isfile $report]} {
        error "$report not found"
    }
    set file [open $report]
    set lines [regexp -all -inline -line {^verdict\M.*$} [read $file]]
    close $file
    if {![llength $lines]} {
        error "$report has no verdict"
    }
    foreach line $lines {
        if {![regexp {^verdict (\S+) (\S+) (-?\d+\.\d+) ns (met|miss|over|info)(?: \(limit (\d+(?:\.\d+)?) ns\))?$} \
                $line -> where item value status limit]} {
            error "$report: unparsed line '$line'"
        }
        lappend rows [list $where $item $value $limit $status]
        if {$status in {miss over}} {
            lappend misses "$where $item $value ns $status[expr {$limit ne "" ? " (limit $limit ns)" : ""}]"
        }
    }
}

set text [format "%-20s %-20s %10s %10s  %s\n" where item "ns" "limit ns" status]
foreach row $rows {
    append text [format "%-20s %-20s %10s %10s  %s\n" {*}$row]
}
append text "\n[llength $reports] reports, [llength $rows] items, [llength $misses] missed\n"
set file [open $summary.part w]
puts -nonewline $file $text
close $file
file rename -force $summary.part $summary
puts -nonewline $text

if {[llength $misses]} {
    foreach miss $misses {
        puts stderr "MISS $miss"
    }
    exit 1
}
