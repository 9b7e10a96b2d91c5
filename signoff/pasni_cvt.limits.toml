kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own estimate of 12,000; the tiles are hardened blocks

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail; the tile has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# drivers and loads, every mode
[[timing.port]]
name = ["core_clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# functional budgets
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["cluster_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["decision_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every port against the 40 ns test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_event_cycles"  # mean cycles between decisions on the sustained 192-hit workload
max = 200

[[goal]]
figure = "bench_latency_cycles"  # largest latency from the later end-of-event marker, over all events
max = 90

# outline at 52% utilization, tiles and SRAMs included, from the netlist of the RTL freeze:
# 3330.17 x 1675.09 um, 5,578,318 um2
[[goal]]
figure = "die_area_um2"
max = 5590000
