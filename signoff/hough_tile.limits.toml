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

# outline at 58% utilization from the netlist of the RTL freeze: 733.92 um square, 538,639 um2
[[goal]]
figure = "die_area_um2"
max = 540000
