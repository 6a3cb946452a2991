source constraints/fss_top.clocks.sdc

# core on clk_hi: the lclk leg of the top mux is held stopped
set_case_analysis 0 [get_pins *u_gate_lo/GCLK]

# the head views carry every mode's arcs; scan_clk reaches no head register outside shift
set_case_analysis 0 [get_pins u_head*/scan_clk]

# functional mode: scan clock deselected at every root, chains not shifting
set_case_analysis 0 [get_ports {test_mode scan_en}]

set core_clock clk_hi
set tile_clock mclk
set tile_delay 4.5
set link_clock lclk
set link_delay 6.4
source constraints/fss_top.ports.sdc
source constraints/fss_top.crossings.sdc
