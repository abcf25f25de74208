# clock gates beside their registers
# each gate moves to the middle of the registers that it clocks, away from the enable
# logic that placement drew it to
set clock_gates {}
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    lappend clock_gates $inst
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
}
detailed_placement

# RAM clock pins
# taken off the clock net for the tree, which would clock them early as macros, and hung
# on a leaf of the register tree afterwards
set ram_clock_pins {}
set ram_clock_root {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $ram_masters} {
        set iterm [$inst findITerm A_CLK]
        lappend ram_clock_pins $iterm
        lappend ram_clock_root [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# the skew budget goes to balance, so the tree builder spends none on data paths; left to
# choose, it kept skew on purpose in some runs, which repair_clock_tree then refused to touch
set cts_options [list -no_timing -sink_clustering_buffer $clock_leaf_buffer]

# clock nets take the signal layers and no routing rule. Their leaf wires add about 10 ps,
# and what routing adds comes from the loads of the tree's cells; Metal3 to Metal5 alone
# gave no smaller spread

# gated branches first
# built ahead of the main tree, each gate's branch is counted at its real depth there.
# The core gate clocks other gates, so their branches are built before its own
set inner_nets {}
set outer_nets {}
foreach gate $clock_gates {
    set net [[$gate findITerm GCLK] getNet]
    set clocks_gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set clocks_gates 1
        }
    }
    if {$clocks_gates} {
        lappend outer_nets [$net getName]
    } else {
        lappend inner_nets [$net getName]
    }
}
foreach gated_nets [list $inner_nets $outer_nets] {
    if {[llength $gated_nets] > 0} {
        clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options -sink_clustering_size $cts_cluster_size \
            -max_skew $cts_max_skew -buf_list $cts_buffers -root_buf $gated_root_buffer -apply_ndr none
    }
}
set clock_nets [list [[[$block findBTerm clk] getNet] getName]]
set clock_tree_repair 1

# the spare flip-flops' clock pins are tied and have no arrival: counted, they made
# the mean infinite, and the RAM leaves were hung on the first branch within
# reach, 0.2 to 0.55 ns early (run r40)
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# each RAM clock pin takes a leaf buffer of its own, on the clock net one level above the
# leaves that has room for one more load, lies within reach of the pin, and whose leaf
# buffers' outputs arrive nearest the mean of all registers. The leaves themselves are
# full, because the tree builder fills every cluster to the fanout limit
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# a net and every net behind its buffers, up to the clock gates. A RAM's clock pin
# comes back on a leaf of the branch that it was taken from, the core gate's
proc branch_nets {root} {
    set pending [list [$::block findNet $root]]
    set nets {}
    while {[llength $pending] > 0} {
        set next {}
        foreach net $pending {
            dict set nets [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master]} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
                    lappend next $output
                }
            }
        }
        set pending $next
    }
    return $nets
}

proc finish_clock_plan {} {
    move_clock_leaves
    set branch {}
    foreach root [lsort -unique $::ram_clock_root] {
        set branch [dict merge $branch [branch_nets $root]]
    }
    estimate_parasitics -placement
    set sum 0.0
    set pins [register_clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set target [expr {$sum / [llength $pins]}]
    set branches {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $branch [$net getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 0 || [llength $loads] >= $::cts_cluster_size} {
            continue
        }
        set outputs {}
        foreach iterm $loads {
            set output [[$iterm getInst] findITerm X]
            if {![string match clkbuf* [[$iterm getInst] getName]] || $output eq "NULL"} {
                break
            }
            lappend outputs $output
        }
        if {[llength $outputs] != [llength $loads]} {
            continue
        }
        set sum 0.0
        foreach output $outputs {
            set sum [expr {$sum + [pin_arrival $output]}]
        }
        lappend branches [list $net $loads [expr {$sum / [llength $outputs]}]]
    }
    set index 0
    foreach iterm $::ram_clock_pins {
        set box [$iterm getBBox]
        set best ""
        foreach entry $branches {
            lassign $entry net loads arrival
            if {[llength [$net getITerms]] > $::cts_cluster_size} {
                continue
            }
            set distance ""
            foreach load $loads {
                lassign [[$load getInst] getLocation] x y
                set here [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($::dbu)}]
                if {$distance eq "" || $here < $distance} {
                    set distance $here
                }
            }
            if {$distance > $::ram_clock_reach} {
                continue
            }
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} {
            fail "no clock branch with room within $::ram_clock_reach um of [[$iterm getInst] getName]"
        }
        set name clkbuf_ram_$index
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::ram_clock_buffer] $name]
        set leaf [odb::dbNet_create $::block ${name}_net]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $leaf
        $iterm connect $leaf
        set ram_box [[$iterm getInst] getBBox]
        set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
        if {[$box yMin] - [$ram_box yMin] < [$ram_box yMax] - [$box yMax]} {
            set y [expr {[$ram_box yMin] - 2 * $row_height}]
        } else {
            set y [expr {[$ram_box yMax] + $row_height}]
        }
        $buffer setLocation [$box xMin] $y
        $buffer setPlacementStatus PLACED
        puts "clock plan: [[$iterm getInst] getName] on $name from [$best getName], leaf level [format %+.3f $best_error] ns from the mean"
        incr index
    }
}
set ram_clock_reach 200.0
set ram_clock_buffer sg13g2_buf_8

# reset and scan enable trees
# the balanced tree no longer clocks the pin logic late, on which the recovery checks of
# rst_n had leaned, so the reset gets a tree of its own in place of its chains
set reset_ports {rst_n}
set port_tree_ports {scan_en}
set port_tree_drive 8
