source constraints/fss_top.clocks.sdc

# shift: scan_clk selected at every root, every chain shifting
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the head views carry every mode's arcs; in shift every head register runs on scan_clk
set_case_analysis 0 [get_pins {u_head*/clk_hi u_head*/lclk}]

set core_clock scan_clk
set tile_clock scan_clk
set tile_delay 16.0
set link_clock scan_clk
set link_delay 16.0
source constraints/fss_top.ports.sdc

# clk_hi and lclk are asynchronous: the top mux handshake, which still runs on the raw clocks
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks lclk]
# same handshake, lclk to clk_hi
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks clk_hi]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks clk_hi]

# the mux selects come from the sequencer, which shifts on scan_clk, into the mux synchronisers
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_hi lclk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_hi lclk}]
