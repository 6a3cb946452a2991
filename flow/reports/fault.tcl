# each check of the flat sessions is run on a fault planted in a copy of its inputs and must fail
# with its own message, while the clean copy runs
set kind $::env(KIND)
set level fss_head
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}
set head_final build/fss_head/final
if {[info exists ::env(HEAD_FINAL)]} {
    set head_final $::env(HEAD_FINAL)
}
set top_final build/fss_top/final
if {[info exists ::env(TOP_FINAL)]} {
    set top_final $::env(TOP_FINAL)
}
set dir build/reports/fault/$kind
file delete -force $dir
file mkdir $dir
set mode func_hi
set corner slow
set sta [list timeout 3600 sta -no_splash -exit -threads 1]
set openroad [list timeout 3600 openroad -no_init -exit -threads 1]

proc original {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
proc planted {path text} {
    file mkdir [file dirname $path]
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# a fault's own copy of the final netlists and SPEFs, linked to the clean files until planted over
proc inputs {name} {
    set folder $::dir/$name
    foreach {block source} [list fss_head $::head_final fss_top $::top_final] {
        if {$block eq "fss_top" && $::level ne "fss_top"} {
            continue
        }
        file mkdir $folder/$block
        foreach file [list final.v ${block}_$::corner.spef] {
            file link -symbolic $folder/$block/$file [file normalize $source/$file]
        }
    }
    return $folder
}

# the SPEF's own index of a net
proc net_index {text name} {
    if {![regexp -line "^\\*(\\d+) [string map {[ \\[ ] \\] . \\.} $name]\$" $text -> index]} {
        error "no net $name in the SPEF"
    }
    return $index
}

# the SPEF with one net's parasitics taken out
proc without_net {path} {
    set text [original $path]
    set start [string first "\n*D_NET " $text]
    set end [string first "\n*END\n" $text $start]
    regexp {^\n\*D_NET \*(\d+)} [string range $text $start end] -> index
    regexp -line "^\\*$index (\\S+)\$" $text -> name
    puts "  $name taken out of the SPEF"
    return [string replace $text $start [expr {$end + 4}]]
}

# the SPEF with capacitance in pF added to a net's first node
proc with_load {path name load} {
    set text [original $path]
    set index [net_index $text $name]
    set start [string first "\n*D_NET *$index " $text]
    set end [string first "\n*END\n" $text $start]
    set section [string range $text $start $end]
    if {![regexp -line -indices {^1 \S+ (\S+)$} $section -> value]} {
        error "net $name has no capacitance"
    }
    lassign $value first last
    set cap [expr {[string range $section $first $last] + $load}]
    puts "  $load pF added to $name"
    return [string replace $text [expr {$start + $first}] [expr {$start + $last}] $cap]
}

proc run {name command} {
    set status [catch {exec {*}$command >& $::dir/$name.log} result]
    return [list $status [original $::dir/$name.log]]
}

proc session {name script folder {constraints constraints}} {
    set ::env(LEVEL) $::level
    set ::env(MODE) $::mode
    set ::env(CORNER) $::corner
    set ::env(HEAD_FINAL) $folder/fss_head
    set ::env(TOP_FINAL) $folder/fss_top
    set ::env(CONSTRAINTS) $constraints
    set ::env(REPORT_DIR) $::dir/$name
    return [run $name [list {*}$::sta $script]]
}

proc summary {name reports} {
    return [run $name.summary [list tclsh flow/reports/summary.tcl $::dir/$name/summary.rpt {*}$reports]]
}

# a copy of the mode's constraints, and the head's for the flat top, with lines added
proc constraints {name lines} {
    set folder $::dir/$name/constraints
    foreach block [lsort -unique [list fss_head $::level]] {
        set text [original constraints/$block.$::mode.sdc]
        if {$block eq $::level} {
            append text \n[join $lines \n]\n
        }
        planted $folder/$block.$::mode.sdc $text
    }
    return $folder
}

set caught 0
set total 0
proc expect {name status log message} {
    incr ::total
    if {$status && [string first $message $log] >= 0} {
        puts "caught $name: [lindex [regexp -inline -line "^.*[string map {[ \\[ ] \\] . \\. ( \\( ) \\) * \\*} $message].*\$" $log] 0]"
        incr ::caught
    } else {
        puts [string range $log end-1500 end]
        puts "missed $name: no '$message'"
    }
}

set script [dict get {timing flow/reports/flat_timing.tcl clock flow/reports/clock_report.tcl} $kind]
set report ${mode}_$corner.rpt

lassign [session clean $script [inputs clean]] status log
if {$status} {
    puts [string range $log end-1500 end]
    error "the clean inputs do not run"
}
puts "clean inputs run: $dir/clean/$report"

if {$kind eq "timing"} {
    set folder [inputs missing]
    file delete $folder/fss_head/final.v
    lassign [session missing $script $folder] status log
    expect missing $status $log "final.v not found"

    set folder [inputs unannotated]
    set spef $folder/fss_head/fss_head_$corner.spef
    set text [without_net $spef]
    file delete $spef
    planted $spef $text
    lassign [session unannotated $script $folder] status log
    expect unannotated $status $log "not annotated by the SPEF"

    set folder [inputs sdc]
    lassign [session sdc $script $folder [constraints sdc {{set_case_analysis 0 [get_pins no_such_cell/A]}}]] status log
    expect sdc $status $log "no_such_cell/A"

    set folder [inputs slack]
    lassign [session slack $script $folder [constraints slack {{set_clock_uncertainty -setup 7.0 [get_clocks clk_hi]}}]] status log
    if {$status} {
        puts [string range $log end-1500 end]
        error "the session with the planted uncertainty does not run"
    }
    lassign [summary slack [list $dir/slack/$report]] status log
    expect slack $status $log "MISS $mode/$corner setup_wns"

    regsub -all -line {^verdict.*$} [original $dir/clean/$report] {} text
    planted $dir/verdict/$report $text
    lassign [summary verdict [list $dir/verdict/$report]] status log
    expect verdict $status $log "has no verdict"

    set ::env(BLOCK) fss_head
    set ::env(CORNER) worst
    set ::env(FINAL_DIR) $dir/clean/fss_head
    lassign [run spef_corner [list {*}$openroad flow/lib/spef.tcl]] status log
    expect spef_corner $status $log "corner worst is none of"

    set ::env(CORNER) $corner
    set ::env(FINAL_DIR) $dir/spef_database
    file mkdir $dir/spef_database
    lassign [run spef_database [list {*}$openroad flow/lib/spef.tcl]] status log
    expect spef_database $status $log "final.odb not found"
}

if {$kind eq "clock"} {
    set folder [inputs skew]
    set spef $folder/fss_head/fss_head_$corner.spef
    set text [with_load $spef clknet_5_7__leaf_core_clk_regs 1.0]
    file delete $spef
    planted $spef $text
    lassign [session skew $script $folder] status log
    if {$status} {
        puts [string range $log end-1500 end]
        error "the session with the planted leaf load does not run"
    }
    lassign [summary skew [list $dir/skew/$report]] status log
    expect skew $status $log "MISS $mode/$corner clk_hi_skew"

    set folder [inputs insertion]
    set spef $folder/fss_head/fss_head_$corner.spef
    set text [with_load $spef clk_hi 4.0]
    file delete $spef
    planted $spef $text
    lassign [session insertion $script $folder] status log
    if {$status} {
        puts [string range $log end-1500 end]
        error "the session with the planted root load does not run"
    }
    lassign [summary insertion [list $dir/insertion/$report]] status log
    expect insertion $status $log "MISS $mode/$corner clk_hi_insertion"

    set folder [inputs stopped]
    lassign [session stopped $script $folder [constraints stopped {{set_case_analysis 0 [get_pins *u_gate_hi/GCLK]}}]] status log
    expect stopped $status $log "is clocked by clk_hi in $mode"
}

puts "$kind faults: $caught caught, [expr {$total - $caught}] missed"
exit [expr {$caught == $total ? 0 : 1}]
