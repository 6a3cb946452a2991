# clk_hi and lclk are asynchronous: sequencer to core, core idle to sequencer, the mux handshake,
# and the lclk arcs that the head views give their ring pins in func_hi
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks lclk]
# same crossings, lclk to clk_hi
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks clk_hi]

# mclk and the core clock are asynchronous: tile input FIFO pointers, words and clear handshake
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks {clk_hi lclk}]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks {clk_hi lclk}]
# same FIFO, read pointer back to mclk
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks {clk_hi lclk}] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks {clk_hi lclk}] -to [get_clocks mclk]
