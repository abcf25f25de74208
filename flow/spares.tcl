# spare islands for later metal-only changes, and the Metal2 blockages that keep
# their outputs reachable while the router runs

proc spare_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return 0
    }
    if {![string match sg13g2_* [$master getName]] || [regexp {^sg13g2_(fill|decap|tielo|tiehi|antennanp)} [$master getName]]} {
        return 0
    }
    return [expr {![string match spare_* [$inst getName]]}]
}

# a point where an island may stand: on a row, clear of macros and their halo and
# of every placement blockage, soft ones included, since the bands beside the RAMs
# are kept free of cells
proc spare_point_free {x y} {
    set block [ord::get_db_block]
    set on_row 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    set halo [expr {int($::ram_halo * [$block getDefUnits])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

# spans taken on each row by placed cells and placement blockages; the spares go
# into the free sites nearest their island's point
proc spare_rows {} {
    set block [ord::get_db_block]
    set ::spare_row_list {}
    set ::spare_taken [dict create]
    set by_y [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [llength $::spare_row_list]
        lappend ::spare_row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [[$row getSite] getWidth] [$row getOrient]]
        dict lappend by_y [$box yMin] $index
        dict set ::spare_taken $index {}
    }
    lassign [lindex $::spare_row_list 0] x0 bottom x1 top
    set height [expr {$top - $bottom}]
    set boxes [lmap inst [$block getInsts] {$inst getBBox}]
    lappend boxes {*}[lmap blockage [$block getBlockages] {$blockage getBBox}]
    foreach box $boxes {
        set first [expr {[$box yMin] - ([$box yMin] - $bottom) % $height}]
        for {set y $first} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $by_y $y]} {
                foreach index [dict get $by_y $y] {
                    dict lappend ::spare_taken $index [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    dict for {index spans} $::spare_taken {
        dict set ::spare_taken $index [lsort -integer -index 0 $spans]
    }
}

# the free sites nearest a point that hold a cell of the given width, on the site
# grid; returns x, y and the row's orientation, and takes the span
proc spare_slot {width x y} {
    set rows {}
    set index 0
    foreach row $::spare_row_list {
        lappend rows [list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $index]
        incr index
    }
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy index
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        lassign [lindex $::spare_row_list $index] x0 y0 x1 y1 site
        set start $x0
        foreach span [concat [dict get $::spare_taken $index] [list [list $x1 $x1]]] {
            lassign $span low high
            set left [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
            set right [expr {min($low, $x1)}]
            if {$right - $left >= $width} {
                set at [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
                set at [expr {max($left, min($at, $x0 + (($right - $width - $x0) / $site) * $site))}]
                set cost [expr {abs($at + $width / 2 - $x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $at]
                }
            }
            set start [expr {max($start, $high)}]
        }
    }
    if {$best eq ""} {
        fail "spares: no free sites for a cell $width wide near $x $y"
    }
    lassign $best cost index at
    dict set ::spare_taken $index [lsort -integer -index 0 [concat [dict get $::spare_taken $index] \
        [list [list $at [expr {$at + $width}]]]]]
    return [list $at [lindex $::spare_row_list $index 1] [lindex $::spare_row_list $index 5]]
}

# each spare's inputs, the flop's clock, reset and scan pins among them, go low
# through a tie cell of its own, which abuts it. The gates are kept from the
# repairs; the flop is left free, because a dont_touch flop stops the tree builder.
# Both cells are fixed where they are put: the detailed placement treats a cell
# with only a tie net as free, and moved unfixed spares a median of 28 um and up
# to 530 um
proc place_spare {island index master x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set spare_master [$db findMaster $master]
    set tie_master [$db findMaster sg13g2_tielo]
    lassign [spare_slot [expr {[$spare_master getWidth] + [$tie_master getWidth]}] $x $y] x y orient
    set spare [odb::dbInst_create $block $spare_master spare_${island}_$index]
    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$index]
    foreach inst [list $spare $tie] at [list $x [expr {$x + [$spare_master getWidth]}]] {
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
    }
    set net [odb::dbNet_create $block spare_${island}_tie_${index}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    $net setDoNotTouch 1
    if {![string match sg13g2_sdf* $master]} {
        $spare setDoNotTouch 1
    }
    return [expr {([$spare_master getWidth] + [$tie_master getWidth]) * double([$spare_master getHeight])}]
}

# an island of the full mix on every square of the grid that holds enough logic
# cells, two on a square of a unit that changes often, and the port mix where the
# island falls in the port rows. An island stands at its point where that is free,
# or else at the square's logic cell nearest to it
proc place_spare_islands {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set pitch [expr {int($::spare_pitch * $dbu)}]

    set squares [dict create]
    foreach inst [$block getInsts] {
        if {![spare_logic_cell $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
        set name [string map {\\ {}} [$inst getName]]
        set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : ""}]
        dict lappend squares $key [list $x $y $unit]
    }
    spare_rows

    set port_low [expr {[llength $::spare_port_rows] ? int([lindex $::spare_port_rows 0] * $dbu) : 0}]
    set port_high [expr {[llength $::spare_port_rows] ? int([lindex $::spare_port_rows 1] * $dbu) : 0}]
    set island 0
    set counts {full 0 port 0 double 0}
    set spares 0
    set area 0.0
    set lines {}
    foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $squares]]] {
        set cells [dict get $squares $key]
        if {[llength $cells] < $::spare_least_cells} {
            continue
        }
        lassign $key column row
        set centre_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
        set centre_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]

        set units [dict create]
        foreach cell $cells {
            if {[lindex $cell 2] ne ""} {
                dict incr units [lindex $cell 2]
            }
        }
        set owner ""
        set most 0
        dict for {unit count} $units {
            if {$count > $most} {
                set owner $unit
                set most $count
            }
        }
        set points [list [list $centre_x $centre_y]]
        if {$owner in $::spare_double_units} {
            set points [list [list [expr {$centre_x - $pitch / 4}] $centre_y] [list [expr {$centre_x + $pitch / 4}] $centre_y]]
            dict incr counts double
        }

        foreach point $points {
            lassign $point x y
            if {![spare_point_free $x $y]} {
                set best ""
                foreach cell $cells {
                    set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance [lindex $cell 0] [lindex $cell 1]]
                    }
                }
                lassign $best distance x y
            }
            set port [expr {$y >= $port_low && $y < $port_high}]
            set mix [expr {$port ? $::spare_port_mix : $::spare_island_mix}]
            dict incr counts [expr {$port ? "port" : "full"}]

            # widest first, so that the flop finds its gap near the point
            set members {}
            set index 0
            foreach {master count} $mix {
                for {set copy 0} {$copy < $count} {incr copy} {
                    lappend members [list $index $master [[[ord::get_db] findMaster $master] getWidth]]
                    incr index
                }
            }
            foreach member [lsort -integer -decreasing -index 2 $members] {
                set area [expr {$area + [place_spare $island [lindex $member 0] [lindex $member 1] $x $y]}]
            }
            incr spares $index
            lappend lines [format "island %d at %.2f %.2f um, square %d %d, %d logic cells%s, %d spares" $island \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $column $row [llength $cells] \
                [expr {$owner ne "" ? ", most in $owner" : ""}] $index]
            incr island
        }
    }
    set area [expr {$area / $dbu / $dbu}]
    set summary [format "spares: %d islands (%d full, %d in the port rows, %d squares doubled), %d spares with as many ties, %.1f um2" \
        $island [dict get $counts full] [dict get $counts port] [dict get $counts double] $spares $area]
    set handle [open $report w]
    puts $handle [join [concat [list $summary] $lines] "\n"]
    close $handle
    puts $summary
}

# boxes less a zone; each box that the zone cuts leaves the parts beside, below and above it
proc spare_subtract {boxes zone} {
    lassign $zone zx1 zy1 zx2 zy2
    set pieces {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$zx1 >= $x2 || $zx2 <= $x1 || $zy1 >= $y2 || $zy2 <= $y1} {
            lappend pieces $box
            continue
        }
        if {$x1 < $zx1} {
            lappend pieces [list $x1 $y1 $zx1 $y2]
        }
        if {$zx2 < $x2} {
            lappend pieces [list $zx2 $y1 $x2 $y2]
        }
        set low [expr {max($x1, $zx1)}]
        set high [expr {min($x2, $zx2)}]
        if {$y1 < $zy1} {
            lappend pieces [list $low $y1 $high $zy1]
        }
        if {$zy2 < $y2} {
            lappend pieces [list $low $zy2 $high $y2]
        }
    }
    return $pieces
}

# Metal2 over every spare output that is not in use, widened so that each track
# over the pin keeps its via pad and an exit to Metal3 stays open. The inputs of
# the same cell stay reachable for its tie: on five of the eight spare types an
# input lies within a via pad and the Metal2 spacing of that area, and the router
# left 2,516 shorts and spacing faults between the tie nets and the full blockages
proc block_spare_outputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer Metal2]
    lassign $::spare_output_margins east_west north_south
    set dx [expr {int(round($east_west * $dbu))}]
    set dy [expr {int(round($north_south * $dbu))}]
    set clearance [expr {int(round($::spare_input_clearance * $dbu))}]
    set ::spare_blockages {}
    set outputs 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
            continue
        }
        set zones {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend zones [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set pieces [list [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
            foreach zone $zones {
                set pieces [spare_subtract $pieces $zone]
            }
            foreach piece $pieces {
                lappend ::spare_blockages [odb::dbObstruction_create $block $layer {*}$piece]
            }
            incr outputs
        }
    }
    puts "spares: $outputs spare outputs under [llength $::spare_blockages] Metal2 blockages"
}

proc free_spare_outputs {} {
    foreach obstruction $::spare_blockages {
        odb::dbObstruction_destroy $obstruction
    }
    set ::spare_blockages {}
}
