# clk_fast: the root mux at the west edge drives a trunk of placed buffers to a centre
# point above the partitions, and from there an H tree whose legs are equal, so that the
# four partition clock pins see one arrival. The top's own clk_fast registers take a tap
# of their own at the root. Each divided clock and pclk leave their mux on two placed
# buffers, one for the registers that run free and one for the clock gates, so that the
# balance step after the tree can delay each gate's branch on its own

proc output_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc place_buffer {name input x y {status PLACED} {master ""}} {
    if {$master eq ""} {
        set master $::clock_buffer
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set site [[lindex [$::block getRows] 0] getSite]
    set row_y [expr {round($y * $::dbu / double([$site getHeight])) * [$site getHeight]}]
    set orient R0
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $row_y} {
            set orient [$row getOrient]
            break
        }
    }
    # orient before location: turned afterwards, a flipped cell keeps its origin and
    # drops one row, out of step with its row's orientation
    $buffer setOrient $orient
    $buffer setLocation [expr {int($x * $::dbu) / [$site getWidth] * [$site getWidth]}] $row_y
    $buffer setPlacementStatus $status
    lappend ::clock_plan_cells $name
    return $output
}

# buffers every clock_buffer_step microns on a straight line, ending on the last point
proc buffer_line {name input x1 y1 x2 y2 {status PLACED}} {
    set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
    set count [expr {max(1, int(ceil($length / $::clock_buffer_step)))}]
    set net $input
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x1 + ($x2 - $x1) * $k / double($count)}]
        set y [expr {$y1 + ($y2 - $y1) * $k / double($count)}]
        set net [place_buffer ${name}_$k $net $x $y $status $::clock_line_buffer]
    }
    return $net
}

# the placement guides have served, and clock and repair cells join none of them: without
# the guides, legalizing no longer pushes the tree's buffers out of the units' areas
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set db [ord::get_db]
set clock_plan_cells {}
set root [$block findInst $clock_root_mux]
set root_net [output_net $root X]
lassign [$root getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

# partition clock pins, west to east
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set iterm [$inst findITerm $partition_clock_pin]
    set box [$iterm getBBox]
    lappend partition_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMax] / double($dbu)}]]
}
set partition_pins [lsort -real -index 1 $partition_pins]
if {[llength $partition_pins] != 4} {
    fail "the H tree needs four partitions, found [llength $partition_pins]"
}

# centre point and the middle of each pair, on the level of the tree
set tree_y [expr {[lindex $partition_pins 0 2] + $clock_tree_height}]
set left_x [expr {([lindex $partition_pins 0 1] + [lindex $partition_pins 1 1]) / 2.0}]
set right_x [expr {([lindex $partition_pins 2 1] + [lindex $partition_pins 3 1]) / 2.0}]
set centre_x [expr {($left_x + $right_x) / 2.0}]

# trunk and H tree. The H tree's buffers are firm, so that legalizing moves the cells
# around them and its legs stay equal
# the trunk starts on a buffer beside the root mux, which keeps the root net short: the
# dividers on it had a clock slew of 148 ps at the typical corner, against a limit of 150
set trunk_start [place_buffer clk_fast_trunk_0 $root_net $root_x [expr {$root_y - $clock_row_step}]]
set trunk [buffer_line clk_fast_trunk $trunk_start $root_x $root_y $centre_x $tree_y]
set left [buffer_line clk_fast_h_left $trunk $centre_x $tree_y $left_x $tree_y FIRM]
set right [buffer_line clk_fast_h_right $trunk $centre_x $tree_y $right_x $tree_y FIRM]
set index 0
foreach {middle net} [list $left_x $left $left_x $left $right_x $right $right_x $right] {
    lassign [lindex $partition_pins $index] iterm pin_x pin_y
    set leg [buffer_line clk_fast_h_leg$index $net $middle $tree_y $pin_x $tree_y FIRM]
    set leaf [place_buffer clk_fast_h_pin$index $leg $pin_x [expr {$pin_y + 2 * $clock_row_step}] FIRM]
    $iterm disconnect
    $iterm connect $leaf
    incr index
}

# the top's own clk_fast registers leave the root on a tap of their own; the divider
# registers, the scan sides of the divider muxes and the trunk stay on the root
set tap [place_buffer clk_fast_tap $root_net [expr {$root_x + $clock_row_step}] $root_y]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[$iterm isOutputSignal] || [lsearch -exact $clock_plan_cells $name] >= 0} {
        continue
    }
    set stays 0
    foreach pattern $clock_root_loads {
        if {[string match $pattern $name]} {
            set stays 1
        }
    }
    if {!$stays} {
        $iterm disconnect
        $iterm connect $tap
    }
}

# pclk's root mux takes scan_clk from a tap on the clk_fast root and not from the port.
# The root carries scan_clk in shift mode, so the mux passes the same clock, and the
# balance step delays the tap until the pclk registers shift with the family
set pclk_mux [$block findInst $pclk_root_mux]
set scan_input [$pclk_mux findITerm A1]
$scan_input disconnect
$scan_input connect [place_buffer pclk_scan_tap $root_net $root_x [expr {$root_y + $clock_row_step}]]

# the divided clocks' muxes take scan_clk from taps on the root as well, which the balance
# step delays by the dividers' clock to output, so that in shift mode the divided trees
# keep the place that they have against clk_fast in functional mode
foreach {clock pin} $divided_clocks {
    set mux [$block findInst [lindex [split $pin /] 0]]
    lassign [$mux getLocation] mux_x mux_y
    set scan_input [$mux findITerm A1]
    $scan_input disconnect
    $scan_input connect [place_buffer ${clock}_scan_tap $root_net [expr {$mux_x / double($dbu)}] \
        [expr {$mux_y / double($dbu) - $clock_row_step}]]
}

# divided clocks and pclk: free registers and clock gates on taps of their own beside
# the mux
set branch_taps {}
foreach {clock pin} [list {*}$divided_clocks pclk $pclk_root_mux/X] {
    lassign [split $pin /] name port
    set mux [$block findInst $name]
    set source [output_net $mux $port]
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [expr {$mux_x / double($dbu)}]
    set mux_y [expr {$mux_y / double($dbu)}]
    set free [place_buffer ${clock}_free_tap $source [expr {$mux_x + $clock_row_step}] $mux_y]
    set gated [place_buffer ${clock}_gate_tap $source [expr {$mux_x + $clock_row_step}] [expr {$mux_y + $clock_row_step}]]
    set gates 0
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact $clock_plan_cells [$inst getName]] >= 0} {
            continue
        }
        $iterm disconnect
        if {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $gated
            incr gates
        } else {
            $iterm connect $free
        }
    }
    lappend branch_taps $free $gated
    puts "clock plan: $clock leaves with $gates clock gates on a tap of their own"
}

foreach name $clock_plan_cells {
    set_dont_touch [get_cells $name]
}

# the nets that the tree builder takes: the taps, with every net behind a clock gate on
# them, which it else leaves without a tree
set clock_nets [list $tap {*}$branch_taps]
for {set k 0} {$k < [llength $clock_nets]} {incr k} {
    foreach iterm [[lindex $clock_nets $k] getITerms] {
        set inst [$iterm getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend clock_nets [output_net $inst GCLK]
        }
    }
}
set clock_nets [lmap net $clock_nets {$net getName}]
puts "clock plan: [llength $clock_plan_cells] placed buffers, trees on [llength $clock_nets] nets"

# after the tree, each register leaf moves to its registers (flow/cts.tcl), and a pclk
# register still beyond the plan's leaf rule takes a leaf of its own; the pclk leaves
# of the 1.1 registers had stood 190 and 130 um from them
proc finish_clock_plan {} {
    move_clock_leaves
    split_far_registers $::clock_reach_nets $::clock_reach_limit
}
