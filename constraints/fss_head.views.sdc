# clocks alone: the views carry every mode's arcs, and the top applies its own drive, load,
# uncertainty and derates and stops, in each mode, the clocks that the mode does not run
create_clock -name clk_hi -period 7.142 [get_ports clk_hi]
create_clock -name lclk -period 16.0 [get_ports lclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
