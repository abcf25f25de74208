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
