# Santiam-WCE top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 20000                      # ceiling: twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.0                  # top share of the 3% static drop budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_vec"
modes = ["func"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "seq_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_cycles_per_vector"
max = 4.0

[[goal]]
figure = "bench_vector_latency_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline of the block with four partitions at the 52% utilization on a
# 1,080 um pitch (channels at most 30 um) and the top's own strip of 480 um
# for the fail-log RAMs, the vector path and the south port buffers:
# 4,320 um by 1,814.4 um.
[[goal]]
figure = "die_area_um2"
max = 7840000
