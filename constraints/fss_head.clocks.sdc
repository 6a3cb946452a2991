create_clock -name clk_hi -period 7.142 [get_ports clk_hi]
create_clock -name lclk -period 16.0 [get_ports lclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 0.2143 [get_clocks clk_hi]
set_clock_uncertainty -setup 0.48 [get_clocks lclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
