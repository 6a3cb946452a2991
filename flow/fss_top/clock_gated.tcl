source flow/lib/setup.tcl
source flow/lib/checks.tcl
load_database $build/cts/roots.odb
read_constraints func_lo
set_dont_use $dont_use
estimate_parasitics -placement

# a tree below each of the top's clock gates, with the head's 100 um between buffers: at 300 um
# their roots drove 16 buffers each, over the kit's fanout limit of 8. Dummy loads are left out,
# since the tree builder stopped placing one here (signal 11 in placeDummyCell)
set design [ord::get_db_block]
set names {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend names [[[$inst findITerm GCLK] getNet] getName]
    }
}

# buffers that electrical repair put on a gated net make way for its tree; the tree builder took
# one for a macro and stopped (signal 11 in forkRegisterClockNetwork)
foreach name $names {
    set net [$design findNet $name]
    set found 1
    while {$found} {
        set found 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                set loads {}
                foreach load [$output getITerms] {
                    if {[$load getInst] ne $inst} {
                        lappend loads $load
                    }
                }
                odb::dbInst_destroy $inst
                foreach load $loads {
                    $load disconnect
                    $load connect $net
                }
                odb::dbNet_destroy $output
                set found 1
                break
            }
        }
    }
}
puts "trees on [llength $names] gated nets"
clock_tree_synthesis -clk_nets $names -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement -max_displacement $legal_displacement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/cts/cts.rpt

check_placement -verbose
write_stage $build/cts/below.odb
