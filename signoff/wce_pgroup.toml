include = "signoff/wce_pgroup.limits.toml"
design = "designs/wce_pgroup.json"

[files]
synth = "build/wce_pgroup/1_synth.v"
def = "build/wce_pgroup/6_final.def"
gds = "build/wce_pgroup/6_final.gds"

# power at full throughput: most of the workload run is the table load over APB,
# so the window is its stretch of vectors at one every four cycles
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/wce_pgroup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_pgroup.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the fail-log RAMs of the top, which the top's bench around the partition holds
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ports: drivers and loads, then budgets by interface as the SDCs derive them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "vec_phase*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cmp_delay*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tbl_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fail_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "conflict"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pg_idle"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# forwarded clock
[[timing.clock]]
name = "pe_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["cmp_delay[3]"]
reason = "the compare delay of 2 to 9 is taken modulo 8, which is one to one over that range"
