set corners {slow fast}
source flow/common.tcl

set ::clock_tree_built 1
read_stage 6_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# hardened blocks: their abstracts carry no antenna values, so a diode stands beside
# each block input and beside each gate that a block output drives
if {[llength $block_views] > 0} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [lsearch -exact $ram_masters [[$inst getMaster] getName]] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set guarded {}
            if {[$iterm isInputSignal]} {
                lappend guarded $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend guarded $load
                    }
                }
            }
            foreach pin $guarded {
                set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
                [$diode findITerm A] connect $net
                set box [$pin getBBox]
                $diode setLocation [$box xMin] [$box yMin]
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    global_connect
    detailed_placement
    puts "block diodes: $diodes"
}

# the spares' free outputs stay reachable for a later metal-only change while any
# router runs; their blockages go before each database is written
source flow/spares.tcl
block_spare_outputs

# global route
# Metal2 is kept free for pin access, which halves the time of detailed routing
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# the bands beside the RAMs, which the floorplan keeps clear of cells, are crossed
# westward by the RAMs' nets, so their horizontal layers keep more of their tracks
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set margin [expr {$ram_band_rows * $row_height}]
    set region [list [expr {[$core_box xMin] / double($dbu)}] [expr {([$box yMin] - $margin) / double($dbu)}] \
        [expr {[$core_box xMax] / double($dbu)}] [expr {([$box yMax] + $margin) / double($dbu)}]]
    foreach {layer adjustment} $band_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}

# the logic column west of the RAMs carries every net between the pin logic and the
# north half, so its vertical layers keep more of their tracks too
set ram_west [$core_box xMax]
set ram_south [$core_box yMax]
foreach inst [$block getInsts] {
    if {[lsearch -exact $ram_masters [[$inst getMaster] getName]] >= 0} {
        set ram_west [expr {min($ram_west, [[$inst getBBox] xMin])}]
        set ram_south [expr {min($ram_south, [[$inst getBBox] yMin])}]
    }
}
if {[llength $column_adjustments] > 0} {
    set region [list [expr {[$core_box xMin] / double($dbu)}] [expr {($ram_south - 2 * $ram_band_rows * $row_height) / double($dbu)}] \
        [expr {$ram_west / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
    foreach {layer adjustment} $column_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
}
global_route -congestion_report_file $build/reports/route_congestion.rpt
free_spare_outputs
write_db $build/6_groute.odb
block_spare_outputs

# repair on global routes, hold again at both corners
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $build/reports/route_global.rpt
report_worst_slack -min -digits 3 >> $build/reports/route_global.rpt
report_tns -max -digits 3 >> $build/reports/route_global.rpt

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose -report_file_name $build/reports/route_check.rpt

# fill before detailed routing; decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# the RAM inputs' hold and the slews of long nets are mended again on extracted wires,
# with incremental routing. Sign-off scales the extracted capacitance by 1.12 at the
# slow corner and reads slews up to 1.10 times these on the same wires, so slew and
# capacitance repair keep 12% in hand. The functional constraints hold scan_en at 0,
# which leaves its tree untimed here: the ECO stage repairs it in shift mode
use_cut_resistances
repair_routed_timing -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin]
check_antennas -report_file $build/reports/route_antennas.rpt

# the database goes out before extraction, which drops the router's patches
free_spare_outputs
write_db $build/6_route.odb

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $build/reports/route_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $build/reports/route_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 3 \
    > $build/reports/route_paths.rpt
report_design_area > $build/reports/route_summary.rpt
report_worst_slack -max -digits 3 >> $build/reports/route_summary.rpt
report_worst_slack -min -digits 3 >> $build/reports/route_summary.rpt
report_tns -max -digits 3 >> $build/reports/route_summary.rpt
report_tns -min -digits 3 >> $build/reports/route_summary.rpt
report_clock_skew -digits 3 > $build/reports/route_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_limits.rpt
source flow/clock_arrivals.tcl
report_clock_arrivals $arrival_clocks $build/reports/route_arrivals.rpt
