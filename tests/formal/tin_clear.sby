[tasks]
bmc
fault
cover

[options]
bmc: mode bmc
bmc: depth 26
fault: mode bmc
fault: depth 26
cover: mode cover
cover: depth 26
multiclock on

[engines]
bmc: abc bmc3
fault: abc bmc3
cover: smtbmc yices

[script]
read_verilog -sv rst_sync.sv sync_2ff.sv tin_fifo.sv
bmc: read_verilog -sv -formal tin_clear_miter.sv
cover: read_verilog -sv -formal tin_clear_miter.sv
fault: read_verilog -sv -formal -DFAULT tin_clear_miter.sv
prep -top tin_clear_miter
flatten
# the FIFO word read past its eight entries is never selected
techmap t:$shiftx
opt
setundef -zero

[files]
rst_sync.sv
sync_2ff.sv
tin_fifo.sv
tin_clear_miter.sv
