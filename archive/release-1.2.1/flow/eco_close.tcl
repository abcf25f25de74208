set corners {slow fast}
source flow/common.tcl

# the patched top: shift mode first, then the functional mode; flow/eco_check.tcl
# times both again on the final wires. Released cells are kept as they are, so
# repairs only add cells
set ::clock_tree_built 1
read_db $build/7_apply.odb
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
source flow/eco_procs.tcl
source flow/eco_guard.tcl

set handle [open $build/eco/released_cells.txt]
set released [split [string trim [read $handle]] "\n"]
close $handle
foreach name $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

set changes {}
lassign [guard_clock_tracks $eco_guard_layers $eco_guard_tracks $eco_guard_margin $eco_guard_shortest] guard_count guard_length
lappend changes [format "guarded %d stretches (%.1f um) of free track near the clock trunks and branches on %s while routing" \
    $guard_count $guard_length [join $eco_guard_layers {, }]]
close_mode shift

read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
set free_ports $eco_free_ports
close_mode func

# the new paths are taken on to the setup slack of the released top, so that the
# change costs none of it
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
    if {$slack >= $eco_release_setup_slack} {
        break
    }
    remove_fillers
    set before [snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_release_setup_slack
    route_changes $before
    extract_as_signoff $build/eco {slow max fast min}
    report_mode func slack$round
}
check_antennas -report_file $build/reports/eco_close_antennas.rpt

foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $build/reports/eco_close_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $build/reports/eco_close_hold_$corner.rpt
}

set handle [open $build/reports/eco_close_changes.txt w]
puts $handle [expr {[llength $changes] == 0 ? "no change" : [join $changes "\n"]}]
close $handle
puts "eco close: [llength $changes] changes"

foreach name $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
unguard_clock_tracks
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v
