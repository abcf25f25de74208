# Santiam-WCE pin-group partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the planned 15,000

[limits]
ir_drop_pct = 2.0                  # partition share of the 3% static drop budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_fast"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at the 52% partition utilization: the four 256x64 table RAMs
# (372,722 um2) and the 350,090 um2 of placed cells of the partition's first
# whole sign-off run (r06) fill 52% of a 1,390,000 um2 core, inside an outline
# with one row and two sites around the core.
[[goal]]
figure = "die_area_um2"
max = 1402000
