source constraints/fss_top.clocks.sdc

# core on lclk: the clk_hi leg of the top mux is held stopped, so core and link share lclk
set_case_analysis 0 [get_pins *u_gate_hi/GCLK]

# the head views carry every mode's arcs; in this mode the head cores run on lclk, and scan_clk
# reaches no head register
set_case_analysis 0 [get_pins {u_head*/clk_hi u_head*/scan_clk}]

# functional mode: scan clock deselected at every root, chains not shifting
set_case_analysis 0 [get_ports {test_mode scan_en}]

set core_clock lclk
set tile_clock mclk
set tile_delay 4.5
set link_clock lclk
set link_delay 6.4
source constraints/fss_top.ports.sdc
source constraints/fss_top.crossings.sdc
