kind = "block"
kit = "ihp-sg13g2"

# twice the planned 17,000 cells
cells = 34000

[limits]
# of the 3% static drop per rail, the top has 2% and the head 1%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_hi"]
modes = ["func_hi", "func_lo", "scan_shift"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["lclk"]
modes = ["func_hi", "func_lo", "scan_shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_hi", "func_lo", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
