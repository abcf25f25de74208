# clk_fast family
create_clock -name clk_fast -period 7.5 [get_ports clk_fast]

# the divided clocks sit on the bypass mux outputs and not on the divider
# registers, because the tree builder fails on a clock at a register output
create_generated_clock -name clk_half -source [get_ports clk_fast] -divide_by 2 \
    [get_pins u_clkgen.u_half_mux.u_cell/X]
create_generated_clock -name clk_vec -source [get_ports clk_fast] -divide_by 4 \
    [get_pins u_clkgen.u_vec_mux.u_cell/X]

# forwarded clocks
create_generated_clock -name seq_clk -source [get_pins u_clkgen.u_half_mux.u_cell/X] \
    -master_clock clk_half -divide_by 1 [get_ports seq_clk]
foreach k {0 1 2 3} {
    create_generated_clock -name pe_clk$k -source [get_ports clk_fast] -master_clock clk_fast \
        -divide_by 1 [get_ports "pe_clk\[$k\]"]
}

# the engine reset synchronizer's first two stages run on a buffer at the clk_fast
# root, ahead of the balanced trees, so that their falling-edge stage reaches the
# dividers' clear in half a cycle. They are a clock of their own, so that clk_fast's
# mean arrival, from which the port budgets count, stays that of the balanced registers
create_generated_clock -name clk_reset -source [get_ports clk_fast] -divide_by 1 \
    [get_pins u_rstgen.u_eng_sync.u_clock.u_buf/X]

set_clock_uncertainty -setup 0.225 [get_clocks {clk_fast clk_reset pe_clk*}]
set_clock_uncertainty -setup 0.45 [get_clocks {clk_half seq_clk}]
set_clock_uncertainty -setup 0.9 [get_clocks clk_vec]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_fast clk_reset clk_half clk_vec seq_clk pe_clk*}]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# scan_clk
# defined in this mode too, so that its port has a clock. scan_mode = 0
# deselects it at the root muxes, and it reaches no register
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test controls
# scan_mode is low in functional use, so clk_fast and pclk pass the root
# muxes and the dividers drive clk_half and clk_vec
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional use, so the clock gates follow their enables
# and the scan flops take their data inputs. The layout flow leaves it free
# (scan_enable_free set), because it repairs hold against these constraints
# alone and shift mode times the paths that scan_en opens
if {![info exists ::scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# outputs get -min before -max, because a -max counted from the reference pin
# could lie below the old -min for a moment when the file is read again after
# the tree

# sequencer
set sequencer_inputs [get_ports {seq_valid seq_first seq_data[*]}]
set_input_delay {*}[at_mean_arrival clk_half] -max 6.0 $sequencer_inputs
set_input_delay {*}[at_mean_arrival clk_half] -min 0.0 $sequencer_inputs

# the sequencer samples seq_ready on seq_clk, which leaves from the tap of the
# receiver registers, so clock and data travel together. The sequencer keeps
# the 6.0 ns outside that its own outputs take, and 9.0 ns stay inside
set_output_delay {*}[at_mean_arrival clk_half] -min 0.0 [get_ports seq_ready]
set_output_delay {*}[at_mean_arrival clk_half] -max 6.0 [get_ports seq_ready]

# pin electronics
set pe_outputs [get_ports {pe_drv_fire[*] pe_drv_data[*] pe_drv_vern[*] pe_stb_fire[*] pe_stb_vern[*]}]
set_input_delay {*}[at_mean_arrival clk_fast] -max 3.0 [get_ports {pe_cmp[*]}]
set_input_delay {*}[at_mean_arrival clk_fast] -min 0.0 [get_ports {pe_cmp[*]}]
set_output_delay {*}[at_mean_arrival clk_fast] -min 0.0 $pe_outputs
set_output_delay {*}[at_mean_arrival clk_fast] -max 3.4 $pe_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -max 10.0 $apb_outputs

# scan ports
# nothing that they carry is used while scan_en is low. They take 3.0 ns
# outside in both directions, 40% of the period as the other inputs, so that
# their paths stay timed
set_input_delay {*}[at_mean_arrival clk_fast] -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_fast] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_fast] -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_fast] -max 3.0 [get_ports {scan_out[*]}]

# scan_en, where the flow leaves it free, is held from the mean arrival of
# clk_half, as shift mode holds it from scan_clk's. Its paths are bounded to
# 8 ns and not to a cycle: the enable is static in functional use, and shift
# mode times it against 40 ns. Without a bound, hold repair turned the whole
# scan_en tree into buf_1 chains of 19 ns
if {[info exists ::scan_enable_free]} {
    set_input_delay {*}[at_mean_arrival clk_half] -max 0.0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_half] -min 0.0 [get_ports scan_en]
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en]
}

# resets
# rst_n and presetn are asynchronous and meet two-stage synchronizers, and
# rst_n also clears the pclk copy of the engine reset. The wire from each pin
# is bounded to one clk_fast period instead of a budget against a clock, with
# no hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk crossings
# pclk is asynchronous to the clk_fast family. Every crossing is a
# synchronizer, data held under a synchronized handshake (the reply also
# through the engine reset), or the Gray-coded log count. Each is bounded to 7.5 ns, the shortest period on either side,
# so that held data settles before the strobe that uses it and the Gray bits
# arrive within one period of each other. Hold is not checked across
set family [get_clocks {clk_fast clk_reset clk_half clk_vec}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to $family
set_max_delay 7.5 -ignore_clock_latency -from $family -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to $family
set_false_path -hold -from $family -to [get_clocks pclk]
