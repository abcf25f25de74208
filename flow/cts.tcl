set corners {slow fast}
source flow/common.tcl
read_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
estimate_parasitics -placement

# leaf buffers beside their sinks
# legalizing kept the builder's leaf buffers out of the partition's pin guides, a
# median 270 um from the eight registers that each drives, so every leaf carried a
# long wire of its own. A level's clock plan calls this after the tree: each leaf joins
# the guide of its registers and moves to their middle, where its short net takes the
# level's leaf cell if it names one
proc move_clock_leaves {} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf* [$inst getName]]} {
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        set registers 1
        set groups {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                set registers 0
                break
            }
            set group [[$iterm getInst] getGroup]
            if {$group ne "NULL" && $group ni $groups} {
                lappend groups $group
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
        if {!$registers || $count == 0} {
            continue
        }
        $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        if {[info exists ::clock_leaf_buffer]} {
            $inst swapMaster [[ord::get_db] findMaster $::clock_leaf_buffer]
        }
        if {[llength $groups] == 1 && [$inst getGroup] eq "NULL"} {
            [lindex $groups 0] addInst $inst
        }
        incr moved
    }
    detailed_placement
    puts "clock plan: $moved leaf buffers moved to the middle of their registers"
}

# registers far from their leaf
# a register that stands farther than the limit from its leaf's driver and from every
# other register of the leaf gets a leaf buffer of its own beside it, on the net above
# the leaf where that has room for one more load, else behind the leaf
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc split_far_registers {pattern limit} {
    set added 0
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {![regexp $pattern [$net getName]]} {
            continue
        }
        set points [list [list NULL {*}[centre_of $inst]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [list $iterm {*}[centre_of [$iterm getInst]]]
            }
        }
        set far {}
        foreach point [lrange $points 1 end] {
            lassign $point iterm x y
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set reach ""
            foreach other $points {
                lassign $other other_iterm other_x other_y
                if {$other_iterm eq $iterm} {
                    continue
                }
                set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$reach eq "" || $distance < $reach} {
                    set reach $distance
                }
            }
            if {$reach > $limit} {
                lappend far $point
            }
        }
        # a leaf whose registers are all far keeps its last one and moves beside it
        if {[llength $far] > 0 && [llength $far] == [llength $points] - 1} {
            lassign [lindex $far end] iterm x y
            $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
            set far [lrange $far 0 end-1]
        }
        foreach point $far {
            lassign $point iterm x y
            set parent [[$inst findITerm A] getNet]
            set loads [llength [lmap other [$parent getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
            set feed [expr {$loads < $::cts_cluster_size ? $parent : $net}]
            set name clkbuf_leaf_reach_$added
            set buffer [odb::dbInst_create $::block [$inst getMaster] $name]
            set leaf [odb::dbNet_create $::block ${name}_net]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm X] connect $leaf
            $iterm disconnect
            $iterm connect $leaf
            $buffer setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
            $buffer setPlacementStatus PLACED
            puts "clock plan: [[$iterm getInst] getName] [format %.1f [expr {$x}]] [format %.1f $y] takes $name from [$feed getName]"
            incr added
        }
    }
    detailed_placement
    puts "clock plan: $added registers farther than $limit um from their leaf take a leaf of their own"
}

# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so no leaf drives more than 8 sinks
# a level's own clock plan places its trunks first and names the nets that get a tree
set tree_nets {}
set cts_options {}
if {[file exists flow/$level.clock.tcl]} {
    source flow/$level.clock.tcl
    if {[info exists clock_nets]} {
        set tree_nets [list -clk_nets $clock_nets]
    }
}
clock_tree_synthesis {*}$tree_nets {*}$cts_options -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none
set_propagated_clock [all_clocks]
if {$tree_nets eq "" || [info exists clock_tree_repair]} {
    repair_clock_tree -max_skew $cts_max_skew -no_timing
}
if {[info procs finish_clock_plan] ne ""} {
    finish_clock_plan
}
if {[file exists flow/$level.balance.tcl]} {
    source flow/$level.balance.tcl
}

source flow/clock_arrivals.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# reset tree
# the buffers behind the reset ports, in the order that they are reached
proc reset_buffers {ports} {
    set pending [lmap port $ports {[$::block findBTerm $port] getNet}]
    set buffers {}
    while {[llength $pending] > 0} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set pending $next
    }
    return $buffers
}

# every buffer and inverter behind the given ports is raised to at least the given
# drive. The constraints hold scan_en constant, so no repair sees its slews, and weak
# cells there broke the slew limit in shift mode once routed (1.9 ns on 163 pins)
proc raise_port_trees {ports strength} {
    set pending [lmap port $ports {[$::block findBTerm $port] getNet}]
    set raised 0
    while {[llength $pending] > 0} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
                    continue
                }
                if {$size < $strength} {
                    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$strength]
                    incr raised
                }
                lappend next [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            }
        }
        set pending $next
    }
    puts "port trees: $raised buffers and inverters behind $ports raised to a drive of $strength"
}

# forwarded clock taps
# each forwarded clock port leaves from a buffer beside the leaf buffer of its port
# registers, on the same input net and of the same cell, so the pin electronics see
# the clock edge with the registers that launch the data
foreach tap $forwarded_clocks {
    set port [lindex $tap 0]
    set leaf NULL
    foreach prefix [lrange $tap 1 end] {
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string first $prefix $name] != 0 || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            # a forwarded clock leaves beside a register, and never behind a clock gate
            if {![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]
                || [clock_gate_of [$inst findITerm CLK]] ne ""} {
                continue
            }
            set driver [driver_of [[$inst findITerm CLK] getNet]]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
                continue
            }
            # the tap adds a load to the net that feeds the leaf, which must stay within the fanout limit
            set feed [[[$driver getInst] findITerm A] getNet]
            if {[llength [$feed getITerms]] <= $cts_cluster_size} {
                set leaf $driver
                break
            }
        }
        if {$leaf ne "NULL"} {
            break
        }
    }
    if {$leaf eq "NULL"} {
        fail "no leaf buffer with room for the forwarded clock $port"
    }
    set leaf_inst [$leaf getInst]
    set feed [[$leaf_inst findITerm A] getNet]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    if {[$old getName] eq $port} {
        $old rename ${port}_source
    }
    set tap_net [odb::dbNet_create $block $port]
    $bterm connect $tap_net
    set buffer [odb::dbInst_create $block [$leaf_inst getMaster] ${port}_tap_buffer]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $tap_net
    lassign [$leaf_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${port}_tap_buffer]
    # the port's old path (its port buffer and the tree's buffers that fed only it)
    # now drives nothing and goes
    set removed 0
    while {$old ne "NULL"} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0 || [llength [$old getBTerms]] > 0} {
            break
        }
        set driver [driver_of $old]
        set next NULL
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set next [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            incr removed
        }
        odb::dbNet_destroy $old
        set old $next
    }
    puts "forwarded clock $port: tap beside [$leaf_inst getName] ([[$leaf_inst getMaster] getName]),\
        $removed buffers of its old path removed"
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3 > $build/reports/cts_skew_built.rpt
report_clock_latency -digits 3 >> $build/reports/cts_skew_built.rpt

# reset tree
# placement leaves the reset in chains of up to 34 buffers, which timing repair
# shortens in some runs and not in others, and the repairs after it grew a new one from
# 700 to 1,500 buffers. The chains are taken out, the tree builder buffers the reset
# as it does a clock, and the repairs leave that tree alone
if {[info exists reset_ports]} {
    set chain [lmap inst [reset_buffers $reset_ports] {$inst getName}]
    if {[llength $chain] > 0} {
        remove_buffers {*}$chain
        puts "reset tree: [llength $chain] buffers taken out"
    }
    set reset_nets [lmap port $reset_ports {[[$block findBTerm $port] getNet] getName}]
    clock_tree_synthesis -clk_nets $reset_nets -no_timing -sink_clustering_size $cts_cluster_size \
        -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none
    set reset_tree [reset_buffers $reset_ports]
    foreach inst $reset_tree {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
    foreach net $reset_nets {
        set_dont_touch [get_nets $net]
    }
    puts "reset tree: [llength $reset_tree] buffers, kept"
}

# repair, setup first, then hold at both corners; the RAM inputs need 0.85 to 1.16 ns
# of hold at the slow corner
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_tree_drive]} {
    raise_port_trees $port_tree_ports $port_tree_drive
}
detailed_placement
check_placement -verbose -report_file_name $build/reports/cts_check.rpt

# reports
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts_skew.rpt
report_design_area > $build/reports/cts_summary.rpt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $build/reports/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $build/reports/cts_hold_$corner.rpt
}
report_worst_slack -max -digits 3 >> $build/reports/cts_summary.rpt
report_worst_slack -min -digits 3 >> $build/reports/cts_summary.rpt
report_tns -max -digits 3 >> $build/reports/cts_summary.rpt
report_tns -min -digits 3 >> $build/reports/cts_summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 3 \
    > $build/reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_limits.rpt
report_clock_arrivals $arrival_clocks $build/reports/cts_arrivals.rpt

write_db $build/6_cts.odb
