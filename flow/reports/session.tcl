set mode $::env(MODE)
set corner $::env(CORNER)
set level fss_top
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
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
    set constraints $::env(CONSTRAINTS)
}
set copies {u_head0 u_head1 u_head2 u_head3}

# every file that the session reads, and what it adds to them, listed in its report
set inputs {}
set notes {}
proc need {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "$path not found"
    }
    lappend ::inputs $path
    return $path
}

# runs a reading command and fails on any warning it gives, such as a name that matches nothing
proc without_warnings {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "$label: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $log]
    if {[llength $warnings]} {
        error "$label: [join $warnings {; }]"
    }
}

# views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
    error "corner $corner is none of [dict keys $cell_views]"
}
set macros {}
foreach block [lsort -unique [list fss_head $level]] {
    source flow/$block/setup.tcl
    lappend macros {*}$srams
}
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib]
foreach macro [lsort -unique $macros] {
    read_liberty [need $kit/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib]
}

# netlists, the head as a module under each copy
set netlist [need $head_final/final.v]
without_warnings $netlist {read_verilog $netlist}
if {$level eq "fss_top"} {
    set netlist [need $top_final/final.v]
    without_warnings $netlist {read_verilog $netlist}
}
without_warnings "link of $level" {link_design $level}
if {$level eq "fss_top"} {
    foreach copy $copies {
        set cell [get_cells -quiet $copy]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            error "$copy is not linked to the head's netlist"
        }
    }
}

# parasitics
if {$level eq "fss_top"} {
    set spef [need $top_final/fss_top_$corner.spef]
    without_warnings $spef {read_spef $spef}
    set spef [need $head_final/fss_head_$corner.spef]
    foreach copy $copies {
        without_warnings "$spef in $copy" {read_spef -path $copy $spef}
    }
} else {
    set spef [need $head_final/fss_head_$corner.spef]
    without_warnings $spef {read_spef $spef}
}

# pins on the driver's net besides the driver, for a pin or a port
proc load_count {name} {
    set pin [get_pins -quiet $name]
    set own 1
    if {[llength $pin] != 1} {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "annotation report names $name, which is neither a pin nor a port"
        }
        set pin [sta::get_port_pin $port]
        set own 0
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] - $own}]
}

# every driver with a load must be annotated; a tree's dummy loads and unused ports drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listed 0
set expected 0
foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
        incr expected $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr listed
        if {[load_count $name]} {
            lappend unannotated $name
        }
    } else {
        error "annotation report: unparsed line '$line'"
    }
}
if {$listed != $expected} {
    error "annotation report lists $listed drivers of the $expected it counts"
}
if {[llength $unannotated]} {
    error "[llength $unannotated] nets not annotated by the SPEF, for example [lrange $unannotated 0 4]"
}
puts "parasitics: every net annotated, $listed drivers without a load left out"

# constraints of the mode, with port budgets counted from the built trees
set ::clock_tree_built 1
set sdc [need $constraints/$level.$mode.sdc]
without_warnings $sdc {read_sdc $sdc}

# The top's SDC takes the heads as timing views and stops only its own mux. Flat, each copy's mux
# leg is stopped by the pin case analysis of the head's own mode SDC, and its ports by the top's.
if {$level eq "fss_top"} {
    set head_sdc [need $constraints/fss_head.$mode.sdc]
    set file [open $head_sdc]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\s*set_case_analysis\s.*$} $text] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s} $line]} {
            continue
        }
        if {![regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_pins\s+([^]\s]+)\]\s*$} $line -> value pattern]} {
            error "$head_sdc: unparsed case analysis '$line'"
        }
        foreach copy $copies {
            set pins [get_pins -quiet $copy/$pattern]
            if {![llength $pins]} {
                error "$head_sdc: $pattern names nothing in $copy"
            }
            set_case_analysis $value $pins
        }
        lappend notes "set_case_analysis $value $pattern from $head_sdc, in every copy"
    }
}

set_propagated_clock [all_clocks]
