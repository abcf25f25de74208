include = "signoff/wce_top.limits.toml"
design = "design.json"

# the decks on the 7.8 mm2 die and the gate simulation of the whole block run for longer
# than the default time-outs allow: DRC alone had not ended after 40 minutes (run r08)
patience = 4

# the top's final stage; make signoff passes its own TOP_FINAL with -D top_final=
[vars]
partition = "build/wce_pgroup"
top_final = "6_final"

[files]
synth = "build/wce_top/1_synth.v"
def = "build/wce_top/$top_final.def"
gds = "build/wce_top/$top_final.gds"

# release 2.2 is a new layout of the top that drops into the chip in place of
# releases 2.0 and 2.1: the outline, the ports, their pins and their order stay
# as 2.0's top, which 2.1 kept and make release-2.0 rebuilds from its commit
[frozen]
start = "build/release-2.0/build/wce_top/6_final.def"
keep = ["outline", "ports", "pins", "pin_order"]
reason = "release 2.2 replaces releases 2.0 and 2.1 in the chip without a change to their pins"

# the power recovery: 10% off release 1.2.1's 287.6 mW at full throughput (run r37)
[[goal]]
figure = "power_mw"
max = 259.0

# the first vector after the core clock starts keeps the latency of every other vector
[[goal]]
figure = "bench_vector_latency_cycles"
max = 19

# power at full throughput: most of the workload run is the table load over APB,
# so the window is its stretch of vectors at one every four cycles
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/wce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_top.shift.sdc"]

# memories, the partition's too
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "wce_pgroup"
lef = "$partition/wce_pgroup.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/wce_pgroup_slow.lib", typical = "$partition/wce_pgroup_typ.lib", fast = "$partition/wce_pgroup_fast.lib" }

# ports: drivers and loads, then the budgets that the specification leaves open
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "seq_ready"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# forwarded clocks of the pin electronics
[[timing.clock]]
name = "pe_clk*"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# the engine reset synchronizer's root stages, on a buffer of the clk_fast root
[[timing.clock]]
name = "clk_reset"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# clocks that the other mode uses, defined for their ports and deselected
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_fast"
modes = ["shift"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# The divider registers are clock-generator cells clocked at the root, left
# out of every skew figure, and they end their scan chain so that their
# shift path never meets the balanced tap.
[[timing.offset]]
name = ["u_clkgen.half_q*", "u_clkgen.vec_q*"]
reason = "divider registers at the clock root, ending their scan chain; the balanced trees start after them"

# The engine reset synchronizer's first two stages stand beside them on their own
# root buffer, so that the falling-edge second stage reaches the dividers' clear in
# half a cycle, and they end the same scan chain after them. In shift mode rst_n is
# timed against scan_clk, which makes the first a port register there; the second
# drives scan_out[19] in both modes.
[[timing.offset]]
name = ["u_rstgen.u_eng_sync.stage1*", "u_rstgen.u_eng_sync.stage2*"]
reason = "first two stages of the engine reset synchronizer at the clock root beside the dividers, ending the last scan chain after them; rst_n is asynchronous in functional use"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rstgen.u_eng_sync.*stage1"]
modes = ["func"]
reason = "engine reset, asserted and released through two clk_fast stages, the second on the falling edge, which also stops the dividers at the edge where a third stage puts the engine into reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rstgen.u_eng_pclk_sync.*stage1"]
modes = ["func"]
reason = "engine reset seen in pclk, asserted and released through two pclk stages"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_rstgen.u_apb_sync.*stage1"]
modes = ["func"]
reason = "APB reset, asserted and released through two pclk stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester drives both resets on scan_clk"

# APB handshake, pclk to clk_half and back
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle"]
reason = "request toggle of the engine handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_kind", "u_apb.request_addr", "u_apb.request_data"]
reason = "request held from the toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_toggle"]
reason = "acknowledge toggle of the engine handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reply_data", "u_apb.reply_error"]
reason = "reply held from before the acknowledge toggles until the engine takes the next request, and kept through the engine reset, which ends the APB side's taking of it only two pclk edges after rst_n falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_engine"]
reason = "status levels and the run state in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_faillog.count_gray"]
reason = "log record count in Gray code"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the interface specification ignores the byte address bits; the slave decodes each transfer in its setup phase and ends it with apb_pready, so the access phase needs no decode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

# over 10,000 cells the release leaves the kit's extra rules out; whole runs
# do the same to keep the block's deck run within the hour
[decks]
extra_rules = false
