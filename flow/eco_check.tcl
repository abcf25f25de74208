set corners {slow fast}
source flow/common.tcl

# the ECO's result in both modes at both corners, on sign-off's extraction; an item
# still open fails the stage. CHECK_TAG names the reports, so that a self-test on
# another stage leaves the stage's own reports as they are
set tag check
if {[info exists ::env(CHECK_TAG)]} {
    set tag $::env(CHECK_TAG)
}
set ::clock_tree_built 1
read_db $build/$::env(CHECK_STAGE).odb
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/eco
source flow/eco_procs.tcl

set free_ports {}
extract_as_signoff $build/eco {slow max fast min}
set open [report_mode shift $tag]

read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
set free_ports $eco_free_ports
extract_as_signoff $build/eco {slow max fast min}
incr open [report_mode func $tag]

if {$open > 0} {
    fail "$open items open after the ECO, see $build/reports/eco_${tag}_*.rpt"
}
puts "eco check: both modes pass at both corners"
