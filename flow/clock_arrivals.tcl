# register clock arrivals of the clk_fast family, with the partitions' own tree added
# at their clock pins, and the same figures for each clock gate's branch
proc clock_gate_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]} {
            return ""
        }
        set iterm [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    }
}

proc divider {name} {
    if {[info exists ::clock_root_loads]} {
        foreach pattern $::clock_root_loads {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                return 1
            }
        }
    }
    return 0
}

proc arrival_figures {values} {
    set count [llength $values]
    return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / $count}]]
}

proc report_clock_arrivals {clocks file} {
    set details ""
    set divided {}
    foreach clock [lrange $clocks 1 end] {
        lappend divided {*}[lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
    }
    set insertion 0.0
    set summary {}
    foreach clock $clocks {
        set values {}
        set groups [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
                continue
            }
            if {$clock eq [lindex $clocks 0] && $name in $divided} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e6} {
                append details "$clock $name: no arrival\n"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            if {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master} {
                set arrival [expr {$arrival + $::partition_clock_latency}]
                set insertion [expr {max($insertion, $arrival - $::partition_clock_latency + $::partition_clock_latency_max)}]
                set group "[$inst getName], its own tree added"
            } elseif {[divider $name]} {
                # the dividers stand at the root, ahead of the trees they start
                set insertion [expr {max($insertion, $arrival)}]
                dict lappend groups dividers $arrival
                continue
            } else {
                set gate [clock_gate_of $iterm]
                set group [lindex [split [$inst getName] .] 0][expr {$gate eq "" ? "" : " behind $gate"}]
                set insertion [expr {max($insertion, $arrival)}]
            }
            lappend values $arrival
            dict lappend groups $group $arrival
        }
        lassign [arrival_figures $values] count low high mean
        lappend summary [format "%-9s %5d registers  min %.3f  max %.3f  mean %.3f  spread %.3f ns" \
            $clock $count $low $high $mean [expr {$high - $low}]]
        set rows {}
        dict for {group times} $groups {
            lappend rows [list $group {*}[arrival_figures $times]]
        }
        append details "\n$clock\n"
        foreach row [lsort -real -index 4 $rows] {
            append details [format "  %-52s %5d  %.3f  %.3f  %.3f\n" {*}$row]
        }
    }
    lappend summary [format "insertion max %.3f ns, partitions' own tree included" $insertion]

    # divided-clock registers that exchange data with a partition, against the span of
    # the partition's own port registers behind its clock pin
    if {[info exists ::partition_master]} {
        lassign $::partition_port_latency early late
        set worst 0.0
        foreach cell [get_cells -filter "ref_name == $::partition_master"] {
            set name [get_full_name $cell]
            set pin_arrival [get_property [get_pins $name/$::partition_clock_pin] arrival_max_rise]
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set pins [get_fanin -to $inputs -startpoints_only]
            foreach end [get_fanout -from $outputs -endpoints_only] {
                lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock]
            }
            set values {}
            foreach pin $pins {
                if {[get_property $pin is_register_clock]
                    && [lsearch -regexp [lmap item [get_property $pin clocks] {get_name $item}] [join [lrange $clocks 1 end] |]] >= 0} {
                    lappend values [get_property $pin arrival_max_rise]
                }
            }
            if {[llength $values] == 0} {
                continue
            }
            lassign [arrival_figures $values] count low high mean
            set skew [expr {max($high - $pin_arrival - $early, $pin_arrival + $late - $low)}]
            set worst [expr {max($worst, $skew)}]
            append details [format "\n%s: %d divided-clock registers %.3f to %.3f ns, port registers %.3f to %.3f ns, skew %.3f ns" \
                $name $count $low $high [expr {$pin_arrival + $early}] [expr {$pin_arrival + $late}] $skew]
        }
        lappend summary [format "skew between divided clocks and partition port registers at most %.3f ns" $worst]
    }
    set handle [open $file w]
    puts $handle [join $summary "\n"]
    puts -nonewline $handle $details
    close $handle
    puts [join $summary "\n"]
    write_clock_sinks [lindex $clocks 0] [file rootname $file].tsv
}

# where a sink stands in the partition's floorplan: each pin's logic, the held entries
# above it, the logic column, and the RAM bands, which hold the RAM clock pins too
proc sink_region {x y} {
    if {![info exists ::pin_logic_top]} {
        return "-"
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$y < $::pin_logic_top - $::held_band} {
        lassign [lindex [dict get $::pin_spans bottom] 0] start end
        set pin [expr {int(($x - $start) / (($end - $start) / double($::pin_count)))}]
        return "pin [expr {max(0, min($::pin_count - 1, $pin))}]"
    }
    if {$y < $::pin_logic_top} {
        return "held entries"
    }
    set rams $::sink_rams
    if {[llength $rams] != 4 || $x < [lindex $rams 0 0]} {
        return "logic column"
    }
    set bands [list south $::pin_logic_top [lindex $rams 0 1] middle [lindex $rams 1 2] [lindex $rams 2 1] \
        north [lindex $rams 3 2] [lindex $::core 3]]
    set best ""
    foreach {band low high} $bands {
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$best eq "" || $distance < $nearest} {
            set best $band
            set nearest $distance
        }
    }
    return "RAM $best band"
}

# one line for each sink of a clock: kind, the clock gate it sits behind, region,
# place, arrival, and the arrival at the leaf cell that drives it
proc write_clock_sinks {clock file} {
    set handle [open $file w]
    puts $handle "pin\tkind\tgate\tregion\tx_um\ty_um\tarrival_ns\tleaf_ns"
    set dbu [[ord::get_db_block] getDefUnits]
    set ::sink_rams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::ram_masters} {
            set box [$inst getBBox]
            lappend ::sink_rams [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set ::sink_rams [lsort -real -index 1 $::sink_rams]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind memory
        } elseif {[string match *lgcp* [$master getName]]} {
            set kind gate
        } else {
            set kind register
        }
        set gate [clock_gate_of $iterm]
        set leaf ""
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set leaf [get_property $driver arrival_max_rise]
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $handle [join [list [string map {\\ {}} [get_full_name $pin]] $kind [expr {$gate eq "" ? "-" : [string map {\\ {}} $gate]}] \
            [sink_region $x $y] [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [format %.4f $arrival] [expr {$leaf eq "" ? "-" : [format %.4f $leaf]}]] "\t"]
    }
    close $handle
}
