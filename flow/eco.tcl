set corners {slow fast}
source flow/common.tcl

# shift mode first, in which scan_en is free, so that its tree and the scan paths are
# timed; the functional mode comes last and is checked on the final wires
set ::clock_tree_built 1
read_db $build/6_route.odb
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
use_cut_resistances

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
file mkdir $build/eco

# the spares' free outputs under Metal2 blockages while the stage routes
source flow/spares.tcl
block_spare_outputs

source flow/eco_procs.tcl

set changes {}
close_mode shift

read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
set free_ports $eco_free_ports
close_mode func
check_antennas -report_file $build/reports/eco_antennas.rpt

set handle [open $build/reports/eco_changes.txt w]
puts $handle [expr {[llength $changes] == 0 ? "no change" : [join $changes "\n"]}]
close $handle
puts "eco: [llength $changes] changes"

free_spare_outputs
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_as_signoff $build/eco {slow max fast min}
report_mode func final
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $build/reports/eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $build/reports/eco_hold_$corner.rpt
}
report_design_area > $build/reports/eco_summary.rpt
