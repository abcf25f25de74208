proc fail {message} {
    puts "clock_split: FAIL $message"
    exit 1
}

foreach name {SPLIT_LEVEL SPLIT_LEFS SPLIT_LIBS SPLIT_DEF SPLIT_SPEF SPLIT_SDC SPLIT_CLOCK SPLIT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(SPLIT_LEFS) $::env(SPLIT_LIBS) $::env(SPLIT_DEF) $::env(SPLIT_SPEF) $::env(SPLIT_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
source flow/$::env(SPLIT_LEVEL).cfg.tcl
source flow/clock_arrivals.tcl

foreach lef $::env(SPLIT_LEFS) {
    read_lef $lef
}
foreach lib $::env(SPLIT_LIBS) {
    read_liberty $lib
}
read_def $::env(SPLIT_DEF)
if {[catch {read_spef $::env(SPLIT_SPEF)} message]} {
    fail "read_spef: $message"
}
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

set clock $::env(SPLIT_CLOCK)
if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock in the constraints"
}
file mkdir [file dirname $::env(SPLIT_OUT)]
write_clock_sinks $clock $::env(SPLIT_OUT)

# each forwarded clock against the registers that launch the outputs beside it
set handle [open [file rootname $::env(SPLIT_OUT)].ports w]
foreach tap $forwarded_clocks {
    set port [lindex $tap 0]
    set driver [get_pins -quiet -of_objects [get_nets $port] -filter "direction == output"]
    set outputs [get_ports -quiet "[string range $port 0 [string first _ $port]]*" -filter "direction == output"]
    set arrivals {}
    foreach start [get_fanin -to $outputs -flat -startpoints_only] {
        if {[get_property $start is_register_clock]} {
            lappend arrivals [get_property $start arrival_max_rise]
        }
    }
    if {$driver eq "" || [llength $arrivals] == 0} {
        fail "no tap or no port registers for the forwarded clock $port"
    }
    puts $handle [format "%s\t%.4f\t%d\t%.4f\t%.4f\t%.4f" $port [get_property $driver arrival_max_rise] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $handle

# die and RAM outlines for the picture
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open [file rootname $::env(SPLIT_OUT)].boxes w]
set die [$block getDieArea]
puts $handle [format "die\t%.2f\t%.2f\t%.2f\t%.2f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value / double($dbu)}}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $handle [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
}
close $handle
set count [expr {[llength [split [string trim [read [set stream [open $::env(SPLIT_OUT)]]]] "\n"]] - 1}]
close $stream
if {$count < 1} {
    fail "no sink of $clock has an arrival"
}
puts "clock_split: $count sinks of $clock written to $::env(SPLIT_OUT)"
