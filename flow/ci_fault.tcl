# each check of the flow is run on a planted fault and must stop the session with its own message
set dir build/flow-scratch/ci-fault
file mkdir $dir
set openroad [list openroad -no_init -exit -threads $::env(THREADS)]
set block $::env(BLOCK)

proc planted {name text} {
    set file [open $::dir/$name w]
    puts -nonewline $file $text
    close $file
}
proc original {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

planted $block.func_hi.sdc "[original constraints/$block.func_hi.sdc]
set_input_delay 1.0 -clock clk_hi \[get_ports no_such_port\]
"
set faults [list sdc {no_such_port}]

regsub -line {^source constraints/\S+\.ports\.sdc$} [original constraints/$block.func_hi.sdc] {} text
planted endpoints.sdc $text
lappend faults endpoints {unconstrained endpoints:}

lappend faults macro {lies outside the core}

regsub {# the replay buffer.*$} [original flow/$block/grid.tcl] {} text
planted grid.tcl $text
lappend faults supply {PSM-0069}

set caught 0
foreach {fault message} $faults {
    set ::env(FAULT) $fault
    set ::env(FAULT_DIR) $dir
    if {$fault eq "endpoints"} {
        file copy -force $dir/endpoints.sdc $dir/$block.func_hi.sdc
    }
    set status [catch {exec {*}$openroad flow/ci_fault_session.tcl >& $dir/$fault.log} result]
    set log [original $dir/$fault.log]
    if {$status && [string first $message $log] >= 0} {
        puts "caught $fault: [lindex [regexp -inline -line "^.*[string map {. \\.} $message].*$" $log] 0]"
        incr caught
    } else {
        puts [string range $log end-2000 end]
        puts "missed $fault: no '$message'"
    }
}
set total [expr {[llength $faults] / 2}]
puts "ci-flow faults: $caught passed, [expr {$total - $caught}] failed"
exit [expr {$caught == $total ? 0 : 1}]
