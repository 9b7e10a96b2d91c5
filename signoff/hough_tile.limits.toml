kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the tile's estimate of 16,000

[limits]
ir_drop_pct = 2.0              # the tile's share of the 3% per rail; the top has 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
