# Two-copy test top limits

kind = "block"
kit = "ihp-sg13g2"

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static drop share of this level
[limits]
ir_drop_pct = 1.0

# layers
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks by mode
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]
