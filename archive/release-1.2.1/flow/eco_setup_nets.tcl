set corners {slow}
source flow/common.tcl

# the nets of the released top's setup paths under a slack at the slow corner, on
# sign-off's extraction, for the metal-only ECO to guard as it guards the clock
# wires (flow/eco_guard.tcl): one net a line, after a header that gives the window
# and the paths found. A window that finds no path fails, since it would guard nothing
set ::clock_tree_built 1
read_db $::env(GUARD_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_as_signoff $build/guard {slow max}

set window $eco_guard_setup_slack
set ends [find_timing_paths -path_delay max -slack_max $window -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
set nets [dict create]
set endpoints {}
foreach path_end $ends {
    lappend endpoints [format "%s %.4f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
            dict set nets [$db_net getName] 1
        }
    }
}
if {[llength $endpoints] == 0} {
    fail "no setup path under $window ns at the slow corner; the window guards nothing"
}
set handle [open $::env(GUARD_OUT) w]
puts $handle "# data nets of the setup paths under $window ns at the slow corner of [file tail $::env(GUARD_DB)]"
puts $handle "# [llength $endpoints] endpoints, worst first:"
foreach line $endpoints {
    puts $handle "#   $line"
}
puts $handle [join [lsort [dict keys $nets]] "\n"]
close $handle
puts "guard nets: [dict size $nets] data nets on [llength $endpoints] setup paths under $window ns"
