yosys -import
package require json

set file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $file]]
close $file
set top [dict get $design top]
set out $::env(SYNTH_OUT)
set cells_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# cells and memories as black boxes; hardened blocks among the macros come from their RTL
read_liberty -lib $cells_lib
foreach macro [dict get $design macros] {
    if {$macro ni $::env(SYNTH_BLACKBOX)} {
        read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
    }
}

# rtl, with hardened blocks left as boxes
set slang_args [list --top $top --best-effort-hierarchy]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# assertions and prints are for simulation
chformal -remove
delete {t:$print}

# units kept apart through mapping
foreach module $::env(SYNTH_KEEP) {
    setattr -mod -set keep_hierarchy 1 ${module}*
}
flatten
synth -top $top -run :fine
synth -top $top -run fine: -noabc

# clock gates with the test enable tied low until scan insertion
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(SYNTH_GATE_MIN)
opt -purge

# registers named after their outputs
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cells_lib {*}$dont_use_args
opt

setundef -zero

# delay-oriented mapping at the core period
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -liberty $cells_lib {*}$dont_use_args -constr $constr -D $::env(SYNTH_PERIOD_PS) \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# back to one flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/check.rpt check -assert -mapped
tee -o $out/stat.rpt stat -liberty $cells_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
