# every branch of the top's clocks is delayed at its root until the mean arrival of its
# registers meets the partitions' internal one: the arrival at the partition clock pins
# and the partition's own tree. A branch is a tap of placed buffers or a clock gate, so
# gated registers are lined up with the free ones gate by gate
proc register_clock_pins {pin} {
    return [lmap end [get_fanout -from [get_pins $pin] -endpoints_only] {
        expr {[get_property $end is_register_clock] ? $end : [continue]}}]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# the pclk registers' arrival in shift mode, taken from the functional timing: behind
# the root mux the tree is the same in both modes, and the clk_fast root that feeds its
# scan input carries scan_clk as the family does
proc scan_arrival {mux pins} {
    set functional [get_property [get_pins $mux/A0] arrival_max_rise]
    set scan [get_property [get_pins $mux/A1] arrival_max_rise]
    if {$functional eq "" || $scan eq ""} {
        fail "no arrival at the inputs of $mux"
    }
    return [expr {[mean_arrival $pins] - $functional + $scan}]
}

# delay cells, longest first, go in front of the branch's load pins until the measure
# of its arrival meets the target; one that overshoots is taken out again and the next
# shorter cell tried
proc delay_branch {label loads measure} {
    set count 0
    foreach cell $::balance_cells {
        while {[{*}$measure] < $::balance_target - $::balance_tolerance} {
            set name balance_${label}_$count
            set inserted [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name -net_name ${name}_net]
            if {$inserted eq ""} {
                fail "no delay cell inserted on $label"
            }
            estimate_parasitics -placement
            if {[{*}$measure] > $::balance_target + $::balance_tolerance} {
                remove_buffers [list $inserted]
                estimate_parasitics -placement
                break
            }
            set_dont_touch $inserted
            incr count
        }
    }
    set mean [{*}$measure]
    if {$mean > $::balance_target + $::balance_tolerance} {
        puts [format "balance: %s arrives at %.3f ns, late by %.3f ns" $label $mean [expr {$mean - $::balance_target}]]
    }
    return $count
}

estimate_parasitics -placement
set pin_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend pin_arrivals [get_property [get_pins [$inst getName]/$partition_clock_pin] arrival_max_rise]
    }
}
set family_target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $partition_clock_latency}]
set balance_target $family_target
puts [format "balance: partition clock pins %.3f to %.3f ns, internal arrival %.3f ns" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $family_target]

# a tap of free registers: every load of its net, with the registers behind it
proc tap_branch {tap} {
    set net [get_nets -of_objects [get_pins $tap/X]]
    return [list $tap [get_pins -of_objects $net -filter "direction == input"] [register_clock_pins $tap/X]]
}

# the clock gates on a clock's gate tap, each a branch of its own
proc gate_branches {clock} {
    set branches {}
    foreach gate_pin [get_fanout -from [get_pins ${clock}_gate_tap/X]] {
        if {[get_property $gate_pin lib_pin_name] ne "CLK"} {
            continue
        }
        set gate [get_cells -of_objects $gate_pin]
        if {![string match *lgcp* [get_property $gate ref_name]]} {
            continue
        }
        set name [get_full_name $gate]
        set pins [register_clock_pins $name/GCLK]
        if {[llength $pins] == 0} {
            fail "clock gate $name clocks no register"
        }
        lappend branches [list [regsub -all {[^A-Za-z0-9]+} [string map {u_cell {}} $name] _] [list $gate_pin] $pins]
    }
    return $branches
}

proc line_up {clock branches} {
    set cells 0
    foreach branch $branches {
        lassign $branch label loads pins
        incr cells [delay_branch $label $loads [list mean_arrival $pins]]
    }
    puts [format "balance: %s %d branches lined up at %.3f ns with %d delay cells" $clock [llength $branches] \
        $::balance_target $cells]
}

# scan inputs of the divided clocks' muxes, each against its divider's output
proc divider_arrival {mux} {
    set arrival [get_property [get_pins $mux/A0] arrival_max_rise]
    if {$arrival eq ""} {
        fail "no arrival at $mux/A0"
    }
    return $arrival
}
foreach {clock pin} $divided_clocks {
    set mux [lindex [split $pin /] 0]
    set balance_target [divider_arrival $mux]
    set count [delay_branch ${clock}_scan_tap [list [get_pins $mux/A1]] [list get_property [get_pins $mux/A1] arrival_max_rise]]
    puts [format "balance: %s scan input at %.3f ns against the divider's %.3f ns with %d delay cells" $clock \
        [get_property [get_pins $mux/A1] arrival_max_rise] $balance_target $count]
}
set balance_target $family_target

# the family: free taps and clock gates against the partitions' internal arrival
line_up clk_fast [list [tap_branch clk_fast_tap]]
foreach {clock pin} $divided_clocks {
    line_up $clock [list [tap_branch ${clock}_free_tap] {*}[gate_branches $clock]]
}

# pclk runs apart from the family in functional mode, so its branches are lined up with
# the latest of them only. In shift mode its scan input then brings the whole tree to
# the family's arrival
set branches [list [tap_branch pclk_free_tap] {*}[gate_branches pclk]]
set balance_target [tcl::mathfunc::max {*}[lmap branch $branches {mean_arrival [lindex $branch 2]}]]
line_up pclk $branches

set balance_target $family_target
set pins [concat {*}[lmap branch $branches {lindex $branch 2}]]
set count [delay_branch pclk_scan_tap [list [get_pins $pclk_root_mux/A1]] [list scan_arrival $pclk_root_mux $pins]]
puts [format "balance: pclk %d registers at %.3f ns in shift mode with %d delay cells" \
    [llength $pins] [scan_arrival $pclk_root_mux $pins] $count]
