# the functional constraints hold scan_en at 0, and the timer gives a constant net no
# slew, while sign-off checks the slew of that tree in every mode. In functional mode
# slew repair and its check run with those ports free
set free_ports {}
proc limits {script} {
    foreach {port value} $::free_ports {
        unset_case_analysis [get_ports $port]
    }
    uplevel 1 $script
    foreach {port value} $::free_ports {
        set_case_analysis $value [get_ports $port]
    }
}

# worst setup and hold at each corner and the limit violations of the mode loaded;
# returns the number of items that fail
proc report_mode {mode tag} {
    set file $::build/reports/eco_${tag}_${mode}_limits.rpt
    limits [list report_check_types -max_slew -max_capacitance -max_fanout -violators > $file]
    set handle [open $file]
    set violations [regexp -all {VIOLATED} [read $handle]]
    close $handle
    set failing [expr {$violations > 0}]
    set lines {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        incr failing [expr {($setup < 0) + ($hold < 0)}]
        lappend lines [format "%s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
    }
    lappend lines "$mode limit violations $violations"
    set handle [open $::build/reports/eco_${tag}_$mode.rpt w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "eco $tag: [join $lines {, }]"
    return $failing
}

proc repair_mode {} {
    limits {repair_design -case_ports -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin}
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin
}

proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# only the named cells may move; the others stay where they were routed
proc legalize {names} {
    set movable [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# legalizes the new and resized cells alone, lists the changes since the snapshot,
# and routes again each net whose pins changed or moved
proc route_changes {before} {
    lassign $before cells_before nets_before
    set fresh {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend fresh $name
        }
    }
    legalize $fresh
    lassign [snapshot] cells_after nets_after

    set touched {}
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend ::changes "removed $name [lindex $cell 0]"
        }
    }
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend ::changes "added $name [lindex $cell 0] at [lindex $cell 1]"
            lappend touched $name
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $cell 0]} {
            lappend ::changes "resized $name [lindex $old 0] to [lindex $cell 0]"
            lappend touched $name
        }
        if {[lrange $old 1 2] ne [lrange $cell 1 2]} {
            lappend ::changes "moved $name from [lindex $old 1] to [lindex $cell 1]"
            lappend touched $name
        }
    }
    set rerouted {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            lappend rerouted $name
        }
    }
    foreach name $touched {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend rerouted [$net getName]
            }
        }
    }
    set rerouted [lsort -unique $rerouted]
    foreach name $rerouted {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend ::changes "rerouted $name"
    }
    global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt

    # a net left with its driver alone has nothing to route, and keeps no guide
    foreach name $rerouted {
        set net [$::block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            $net clearGuides
        }
    }

    # new wires can break antenna rules again
    if {[llength $rerouted] > 0} {
        detailed_route -output_drc $::build/reports/eco_drc.rpt {*}$::route_layers
        for {set pass 0} {$pass < 3} {incr pass} {
            if {[check_antennas -report_file $::build/reports/eco_antennas.rpt] == 0} {
                break
            }
            set cells [dict create {*}[concat {*}[lmap inst [$::block getInsts] {list [$inst getName] 1}]]]
            repair_antennas sg13g2_antennanp -ratio_margin $::antenna_margin
            legalize [lmap inst [$::block getInsts] {expr {[dict exists $cells [$inst getName]] ? [continue] : [$inst getName]}}]
            detailed_route -output_drc $::build/reports/eco_drc.rpt {*}$::route_layers
        }
        foreach inst [$::block getInsts] {
            if {[dict exists $cells_after [$inst getName]]} {
                continue
            }
            lappend ::changes "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] for an antenna"
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend ::changes "rerouted [[$iterm getNet] getName]"
                }
            }
        }
    }
    filler_placement $::fill_cells
    global_connect
    return [llength $rerouted]
}

# a round repairs the mode loaded, places and routes the changes and extracts again;
# rounds go on while items stay open
proc close_mode {mode} {
    extract_as_signoff $::build/eco {slow max fast min}
    set open [report_mode $mode before]
    for {set round 1} {$round <= $::eco_rounds && $open > 0} {incr round} {
        remove_fillers
        set before [snapshot]
        global_route -start_incremental
        repair_mode
        route_changes $before
        extract_as_signoff $::build/eco {slow max fast min}
        set open [report_mode $mode round$round]
    }
    return $open
}
