# floorplan
# the first TG 5 placement had 307,499 um2 of placed cells, which the tree and repair
# raised to 350,090 um2 at the first whole sign-off. With the four RAMs (372,722 um2) that
# fills 52% of a 1,390,900 um2 core. The RAM is 784.48 um wide, and a logic column of
# 265 um west of it gives a core 1048.32 um wide and 351 rows (1326.78 um) high, in an
# outline of 1,401,400 um2. 2188 sites by 353 rows; the width and a 29.76 um channel make
# the 1080 um partition pitch.
# one row stays free at the north and south edges, where the grid cannot join the edge rails,
# and two sites at the east and west edges keep rails and RAM straps off the boundary,
# where the abstract would make them supply pins
set die {0 0 1050.24 1334.34}
set core {0.96 3.78 1049.28 1330.56}

set ram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views {}

# table RAMs flush with the east edge, south to north, as two back-to-back pairs.
# table 0 faces the pin logic, tables 1 and 2 the middle band, table 3 the north band.
# every band carries some 280 nets of each RAM that faces it west to the logic column,
# which takes about 2.6 horizontal tracks a micron, so the middle band is 40 rows high.
# the north band needs its 88 um for table 3 too: a 54 um band failed global routing
set ram_column_bottom 616.14
set ram_middle_band 151.2
# the RAM's Metal2 comes within 0.1 um of its edge, so a mirrored pair that abuts
# breaks the 0.21 um Metal2 spacing along the whole seam
set ram_pair_gap 2.0
set ram_band_rows 6
set ram_orients {R0 MX R0 MX}
set ram_halo 2.0
set row_min_width 20.0

# ports that the port buffering leaves out take a buffer by hand: scan_en, which case
# analysis holds. Without one, the repairs left the port driving three scan enables
# directly (sign-off's port_buffers, run r41)
set clock_ports_unbuffered {scan_en}

# first stages of the reset synchronizers, bounded by a max delay from the reset port
set reset_first_stages {}

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_spans {
    bottom {{0 1050.24}}
    top {{20 1030}}
}
set signal_layers Metal2-Metal5

# placement guides: pin p's logic in the p-th sixteenth of the south edge, below this height
set pin_count 16
set pin_unit {g_pin\[%d\].}
set pin_logic_top 526.0
# the top of that band holds the held entries of each table, above its four pins
set held_unit {g_table\[%d\].u_table.held_pin}
set held_band 120.0

# power grid
# the TopMetal1 pitch divides the 1080 um partition pitch, so the top's straps land on these.
# the offset is the first strap's centre from the west edge of the die
set strap_pitch 72.0
set strap_offset 18.0
set strap_width 4.0
set ram_metal5_pitch 12.6
set ram_metal5_width 1.6
set supply_pin_layers {TopMetal1}

# placement
set place_density 0.60
# the kit's fanout limit, and a span (um) that keeps each tie net short
set tie_group_size 8
set tie_group_span 100.0
set guide_passes 4
# repair on estimated wires keeps 5% of each slew limit in hand
set slew_margin 5
set guide_net_pins 12
set chain_count 4
set chain_ports {scan_in[%d] scan_out[%d]}
set chain_first_index 0
set sync_first_stage {*sync*.stage1*}
set chain_last {}
set chain_band 30.24

# spares
# an island of the full mix on every 150 um square of the core that holds 25 logic
# cells or more, so that every cell has two islands within 150 um
set spare_pitch 150.0
set spare_least_cells 25
set spare_island_mix {sg13g2_inv_2 4 sg13g2_nand2_2 4 sg13g2_nor2_2 3 sg13g2_a21oi_2 2 sg13g2_o21ai_1 1
    sg13g2_mux2_2 1 sg13g2_buf_4 2 sg13g2_sdfrbpq_1 1}
set spare_port_mix {}
set spare_port_rows {}
set spare_double_units {}
# Metal2 blockage over each free spare output while the router runs, beyond the pin
# east and west, and north and south (um)
set spare_output_margins {0.2 1.0}
# each input of the same spare keeps this much round it (um) clear of those blockages,
# so that its tie can land on it: a Via1 pad and the Metal2 spacing take 0.36, and at
# that the router left one tie's pad short of the Metal2 minimum area
set spare_input_clearance 0.5


# clock tree
# skew is held to half the 0.6 ns allowed within a clock, leaving the rest to the top
set cts_cluster_size 8
set cts_max_skew 0.2
# buf_2 and buf_4 on the tree's long nets were slowed by up to 0.09 ns a stage once
# routed, against almost nothing on the short nets of the branches beside them
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# the leaves drive eight sinks at most over short nets, where the slowing above does
# not arise, so they take the smaller cell, as do the roots of the gated branches
set clock_leaf_buffer sg13g2_buf_4
set gated_root_buffer sg13g2_buf_8
set arrival_clocks {clk_fast}
set forwarded_clocks {
    {pe_clk g_pin[7].u_pin.u_sched.pe_ g_pin[8].u_pin.u_sched.pe_ g_pin[6].u_pin.u_sched.pe_ g_pin[9].u_pin.u_sched.pe_}
}
set hold_margin 0.1
set routed_hold_margin 0.05
set routed_slew_margin 12

# routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set band_adjustments {Metal3 0.15}
set column_adjustments {Metal2 0.3 Metal4 0.05}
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
