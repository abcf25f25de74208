# floorplan
# 9000 sites by 480 rows, one row free at the north and south edges. The width is four
# partition pitches less one channel, with 14.88 um at each end; the height is the
# partitions' 1334.34 um, 18.9 um below them and a strip of 461.16 um above
set die {0 0 4320 1814.4}
set core {0 3.78 4320 1810.62}

set ram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist}
set block_views [list [dict create lef build/wce_pgroup/wce_pgroup.lef lib [dict create \
    slow build/wce_pgroup/wce_pgroup_slow.lib typ build/wce_pgroup/wce_pgroup_typ.lib \
    fast build/wce_pgroup/wce_pgroup_fast.lib]]]

# partitions in a row along the south edge, on the 1080 um pitch and on the site grid.
# the five rows below them take the port buffers
set partition_master wce_pgroup
set partition_x0 14.88
set partition_pitch 1080.0
set partition_y 18.9

# fail-log RAMs side by side at the north edge, pins facing south, west of the keep-out
set keepout {4020 1514.4 4320 1814.4}
set log_ram_top 1810.62
set log_ram_east 4000.0
set log_ram_gap 20.0
set ram_halo 2.0
# row pieces narrower than this are removed, so the channels between partitions stay plain
set row_min_width 40.0

# ports that the port buffering leaves out take a buffer by hand: scan_clk, which only the
# other mode times, and scan_en, which case analysis holds
set clock_ports_unbuffered {scan_clk scan_en}

# first stages of the reset synchronizers, bounded by a max delay from the reset port
set reset_first_stages {u_rstgen.u_eng_sync.*stage1*/D u_rstgen.u_eng_pclk_sync.*stage1*/D u_rstgen.u_apb_sync.*stage1*/D}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_spans [dict create \
    bottom [lmap k {0 1 2 3} {list [expr {$partition_x0 + $k * $partition_pitch}] \
        [expr {$partition_x0 + $k * $partition_pitch + 1050.24}]}] \
    top {{1300 2400}} \
    left {{1366 1801}}]
set signal_layers Metal2-TopMetal1

# power grid
# straps on the partitions' pitch and offset, so they land on the partitions' supply pins
set strap_pitch 72.0
set strap_offset [expr {$partition_x0 + 18.0}]
set strap_width 4.0
set ram_metal5_pitch 12.6
set ram_metal5_width 1.6
set supply_pin_layers {TopMetal1}

# placement
set place_density 0.60
# the kit's fanout limit, and a span (um) that keeps each tie net short
set tie_group_size 8
set tie_group_span 100.0
set guide_passes 2
# repair on estimated wires keeps 5% of each slew limit in hand
set slew_margin 5
set guide_net_pins 12
set chain_count 4
set chain_ports {scan_in[%d] scan_out[%d]}
set chain_first_index 16
set sync_first_stage {*sync*.stage1*}
# registers at the clock root: the dividers, and the engine reset synchronizer's first
# two stages, whose first shifts only into its own falling-edge second, which ends the
# last chain
set chain_last {u_clkgen.half_q* u_clkgen.vec_q* u_rstgen.u_eng_sync.stage1* u_rstgen.u_eng_sync.stage2*}
# the dividers at the root count in clk_fast's mean arrival and pull it about 1 ns ahead
# of the balanced tap, so the tap's registers shift inside the last chain, clear of the
# scan ports, whose budgets are counted from that mean
set chain_inner_clocks {clk_fast}
# the functional constraints leave scan_en free in the flow, so that hold is repaired on
# its paths and on the shift paths
set scan_enable_free 1
set chain_band 30.24

# placement guides: the clock entry, resets and receiver at the west end of the strip,
# each distribution bank above its partition's vector pins
set west_units {u_clkgen u_rstgen u_rx}
set west_box {0 1357.02 700 1810.62}
set bank_pattern u_bank%d
set bank_pins {vec_*}
set bank_depth 120.0

# spares
# an island of the full mix on every 150 um square of the core that holds 25 logic
# cells or more, so that every cell has two islands within 150 um. The APB, which
# both functional changes touched, takes two islands a square, and the port rows
# below the partitions, whose logic is port buffering, a small mix
set spare_pitch 150.0
set spare_least_cells 25
set spare_island_mix {sg13g2_inv_2 4 sg13g2_nand2_2 4 sg13g2_nor2_2 3 sg13g2_a21oi_2 2 sg13g2_o21ai_1 1
    sg13g2_mux2_2 1 sg13g2_buf_4 2 sg13g2_sdfrbpq_1 1}
set spare_port_mix {sg13g2_inv_2 2 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_buf_4 2}
set spare_port_rows [list 0 $partition_y]
set spare_double_units {u_apb}
# Metal2 blockage over each free spare output while the router runs, beyond the pin
# east and west, and north and south (um)
set spare_output_margins {0.2 1.0}
# each input of the same spare keeps this much round it (um) clear of those blockages,
# so that its tie can land on it: a Via1 pad and the Metal2 spacing take 0.36, and at
# that the router left one tie's pad short of the Metal2 minimum area
set spare_input_clearance 0.5

# clock tree
# skew inside each tree is held to half the 0.6 ns allowed, leaving the rest to the balance
set cts_cluster_size 8
set cts_max_skew 0.3
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# the plan's leaf rule: a pclk register within 50 um of its leaf's driver or another of
# its registers
set clock_reach_nets pclk
set clock_reach_limit 50.0
set forwarded_clocks {
    {seq_clk u_rx.}
}
set hold_margin 0.1
set routed_hold_margin 0.05
set routed_slew_margin 12

# clk_fast trunk and H tree of placed buffers, 15 um above the partition clock pins
set clock_root_mux u_clkgen.u_root_mux.u_cell
set clock_buffer sg13g2_buf_8
# the trunk and the H tree take the stronger buffer at the longer step, which brings the
# partition clock pins from 2.70 to 2.13 ns and keeps the partitions' sinks inside the
# 5.1 ns insertion limit; the taps at the root keep the smaller one, so that the root
# net and the dividers' clock slew stay as they were
set clock_line_buffer sg13g2_buf_16
set clock_buffer_step 400.0
set clock_tree_height 15.0
set clock_row_step 3.78
set partition_clock_pin clk
# what stays on the root: the divider registers, and the clock buffer of the engine
# reset synchronizer's first two stages, whose falling-edge second stage must reach the
# dividers' clear in half a cycle. Behind the balanced tap, 3.3 ns later, it would not
set clock_root_loads {u_clkgen.half_q* u_clkgen.vec_q* u_rstgen.u_eng_sync.u_clock.u_buf}
set divided_clocks {
    clk_half u_clkgen.u_half_mux.u_cell/X
    clk_vec u_clkgen.u_vec_mux.u_cell/X
}
# pclk's root mux, whose scan input is taken from the clk_fast root
set pclk_root_mux u_clkgen.u_pclk_mux.u_cell

# the partition's own tree, measured on its routed database when it is built:
# partition_clock_latency (mean), partition_clock_latency_max and partition_port_latency
set arrival_clocks {clk_fast clk_half clk_vec}
source build/wce_pgroup/clock_latency.tcl
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_tolerance 0.05

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set band_adjustments {}
set column_adjustments {}
set ram_band_rows 6
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# eco
# the stage's extraction read slews within 1% of sign-off's on the same wires, so 2% of
# each slew and capacitance limit is kept in hand
set eco_slew_margin 2
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_rounds 3
# ports that the functional constraints hold constant, freed for slew repair, with their value
set eco_free_ports {scan_en 0}
