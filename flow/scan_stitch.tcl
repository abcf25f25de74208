# scan chains by location: flops of one clock together, each clock's flops in a
# serpentine over the die, cut into equal chains; a lockup latch where a chain changes clock
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set band [expr {int($chain_band * $dbu)}]

proc flop_clock {inst} {
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] == 0} {
        return unclocked
    }
    return [lsort [lmap clock $clocks {get_name $clock}]]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# the edge on which a flop takes its data: its clock traced back through buffers and
# inverters, up to the first cell of another kind. A falling-edge flop after a
# rising-edge one takes the same bit half a cycle later and adds no shift cycle
proc flop_edge {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$inverted ? "fall" : "rise"}]
}

proc is_sync_first_stage {inst} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc place_beside {inst anchor} {
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# serpentine order: bands of rows, west to east and back
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        dict lappend by_clock [flop_clock $inst] [list $row $along $inst]
    }
}
if {![info exists chain_inner_clocks]} {
    set chain_inner_clocks {}
}
set flops {}
set inner {}
set last {}
set root_registers [dict create]
foreach clock [lsort [dict keys $by_clock]] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {
        set inst [lindex $entry 2]
        set at_root -1
        foreach pattern $chain_last {
            if {$at_root < 0 && [string match $pattern [$inst getName]]} {
                set at_root [lsearch -exact $chain_last $pattern]
            }
        }
        if {$at_root >= 0} {
            lappend last [list $inst $clock $at_root]
            dict set root_registers [$inst getName] 1
        } elseif {$clock in $chain_inner_clocks} {
            lappend inner [list $inst $clock]
        } else {
            lappend flops [list $inst $clock]
        }
    }
}

# registers clocked at the root, ahead of the balanced tree, end the last chain, so
# that no register of the tree shifts from them: their clock leads by the whole tree.
# They share the root's edge, so none of them needs a lockup latch before another,
# and they follow in the order of the patterns that name them. Registers of an inner
# clock stand just before them, where they meet no scan port
set last [lmap entry [lsort -integer -index 2 $last] {lrange $entry 0 1}]
lappend flops {*}$inner {*}$last

# a synchronizer's first stage shifts only into its own second stage, so that
# it feeds one flop of its own clock and never a lockup latch
set partners {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[is_sync_first_stage $inst]} {
        set second [string map {stage1 stage2} [$inst getName]]
        if {[$block findInst $second] ne "NULL"} {
            lappend partners $second
        }
    }
}
set paired {}
set held [dict create]
foreach entry $flops {
    set name [[lindex $entry 0] getName]
    if {$name in $partners} {
        dict set held $name $entry
    }
}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[$inst getName] in $partners} {
        continue
    }
    lappend paired $entry
    if {[is_sync_first_stage $inst]} {
        set second [string map {stage1 stage2} [$inst getName]]
        if {[dict exists $held $second]} {
            lappend paired [dict get $held $second]
        }
    }
}
set flops $paired
if {[llength $flops] < $chain_count} {
    fail "only [llength $flops] scan flops for $chain_count chains"
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set tie_low_master [$db findMaster sg13g2_tielo]
set report [open $build/reports/scan_chains.txt w]
set order [open $build/scan_chains.tsv w]
puts $order "chain\tposition\tinstance\tclock\tedge"
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$chain_first_index + $chain}]
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # a chain must not end on the first stage of a synchronizer
    if {[is_sync_first_stage [lindex $members end 0]]} {
        for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
            if {![is_sync_first_stage [lindex $members $k 0]]} {
                set moved [lindex $members $k]
                set members [lreplace $members $k $k]
                lappend members $moved
                break
            }
        }
    }

    # scan input port
    set scan_in [$block findBTerm [format [lindex $chain_ports 0] $index]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $previous
    }
    set previous_inst NULL
    set previous_clock ""
    set position 0
    foreach member $members {
        lassign $member inst clock
        if {$previous_inst ne "NULL" && $clock ne $previous_clock
            && !([dict exists $root_registers [$previous_inst getName]] && [dict exists $root_registers [$inst getName]])} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$position"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${index}_$position"]
            set high [odb::dbNet_create $block "scan_lockup_high_${index}_$position"]
            set latched [odb::dbNet_create $block "scan_lockup_q_${index}_$position"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            place_beside $latch $previous_inst
            place_beside $tie $previous_inst
            set previous $latched
            incr latches
            puts $report "chain $index: lockup latch after [$previous_inst getName] ($previous_clock to $clock)"
        }
        [$inst findITerm SCD] connect $previous
        set edge [flop_edge $inst]
        # a falling-edge flop would take scan_en half a cycle after the rising edge
        # from which the tester times it. Where its data and scan inputs are one
        # net, the enable selects nothing and is tied low
        if {$edge eq "fall" && [[$inst findITerm D] getNet] eq $previous} {
            set tie [odb::dbInst_create $block $tie_low_master "scan_edge_tie_${index}_$position"]
            set low [odb::dbNet_create $block "scan_edge_low_${index}_$position"]
            [$tie findITerm L_LO] connect $low
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $low
            place_beside $tie $inst
            puts $report "chain $index: scan enable of [$inst getName] tied low, its data and scan inputs one net"
        }
        set previous [output_net [$inst findITerm Q]]
        set previous_inst $inst
        set previous_clock $clock
        puts $order "$index\t$position\t[$inst getName]\t$clock\t$edge"
        incr position
    }

    # scan output port: the source ties it low until now
    set scan_out [$block findBTerm [format [lindex $chain_ports 1] $index]]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        $scan_out disconnect
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        } else {
            $tied rename "[$tied getName]_tied"
        }
    }
    $scan_out connect $previous
    puts $report "chain $index: [llength $members] flops, [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]"
}
puts $report "lockup latches: $latches"
close $report
close $order
