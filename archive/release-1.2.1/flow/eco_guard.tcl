# Guards near the clock wires while a change is routed on a released layout.
#
# A new wire beside or across a clock wire couples onto the clock net and delays
# every register behind it. Release 1.1's first ECO build (run r19) laid about
# 0.5 mm of new wires along the clk_fast trunk on Metal5, which moved the trunk's
# arrival at the four partitions by 7 to 11 ps at the slow corner. While the
# change is routed, the nearest tracks on each side of every clock trunk and
# branch wire on the guarded layers are therefore blocked wherever they are free
# in the database as read, and so is the footprint of the wire on the guarded
# layer below it, where new wires would cross it at the least distance. Each
# guard is one wire wide; a stretch that holds or comes within spacing of any
# other shape (wire, via, supply, pin or block) is left open with a margin, so
# that no wire already there meets a blockage. The guards are removed again
# before the database is written.

# the shapes of the guarded layers sit in bins of a fixed size, by layer
proc guard_add {layer x1 y1 x2 y2} {
    set bin $::guard_bin
    dict lappend ::guard_shapes $layer [list $x1 $y1 $x2 $y2]
    set index [expr {[llength [dict get $::guard_shapes $layer]] - 1}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend ::guard_bins [list $layer $bx $by] $index
        }
    }
}

# stretches of [low, high] left when the intervals are taken out
proc guard_subtract {low high intervals} {
    set pieces [list [list $low $high]]
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval cut_low cut_high
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2
            if {$cut_high <= $p1 || $cut_low >= $p2} {
                lappend next $piece
                continue
            }
            if {$cut_low > $p1} {
                lappend next [list $p1 $cut_low]
            }
            if {$cut_high < $p2} {
                lappend next [list $cut_high $p2]
            }
        }
        set pieces $next
    }
    return $pieces
}

# blocks the free stretches of a box on a layer. The box runs along x or y; a
# shape within the layer's spacing of it takes out its own extent along that axis,
# widened by the margin (the guard's margin on the clock wire's own layer, where
# a shape may end on the guard's track; the spacing across it). Returns the length
# blocked
proc guard_place {name x1 y1 x2 y2 axis {margin ""}} {
    set layer [[ord::get_db_tech] findLayer $name]
    set spacing [$layer getSpacing]
    set bin $::guard_bin
    set shapes [dict get $::guard_shapes $name]
    if {$margin eq ""} {
        set margin $::guard_margin
    }
    set cuts {}
    set seen [dict create]
    for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
        for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
            if {![dict exists $::guard_bins [list $name $bx $by]]} {
                continue
            }
            foreach index [dict get $::guard_bins [list $name $bx $by]] {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $shapes $index] s1 t1 s2 t2
                if {$s1 < $x2 + $spacing && $s2 > $x1 - $spacing && $t1 < $y2 + $spacing && $t2 > $y1 - $spacing} {
                    if {$axis eq "x"} {
                        lappend cuts [list [expr {$s1 - $margin}] [expr {$s2 + $margin}]]
                    } else {
                        lappend cuts [list [expr {$t1 - $margin}] [expr {$t2 + $margin}]]
                    }
                }
            }
        }
    }
    set length 0
    set pieces [expr {$axis eq "x" ? [guard_subtract $x1 $x2 $cuts] : [guard_subtract $y1 $y2 $cuts]}]
    foreach piece $pieces {
        lassign $piece p1 p2
        if {$p2 - $p1 < $::guard_shortest} {
            continue
        }
        set block [ord::get_db_block]
        if {$axis eq "x"} {
            lappend ::guards [odb::dbObstruction_create $block $layer $p1 $y1 $p2 $y2]
        } else {
            lappend ::guards [odb::dbObstruction_create $block $layer $x1 $p1 $x2 $p2]
        }
        incr length [expr {$p2 - $p1}]
    }
    return $length
}

# a clock net that feeds registers is a leaf, whose wires reach a few registers
# only; the trunks and branches above the leaves are guarded
proc guard_wanted {net} {
    if {[info exists ::guard_data_nets] && [dict exists $::guard_data_nets [$net getName]]} {
        return 1
    }
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [$master isSequential] && ![string match *lgcp* [$master getName]]} {
            return 0
        }
    }
    return 1
}

# blocks the free stretches of the nearest tracks on each side of the clock trunks
# and branches on the named layers, and of their footprint on the named layer
# below; returns the number of guards and their length in um
proc guard_clock_tracks {layer_names tracks margin_um shortest_um} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set dbu [$block getDefUnits]
    set ::guard_margin [expr {round($margin_um * $dbu)}]
    set ::guard_shortest [expr {round($shortest_um * $dbu)}]
    set ::guard_bin [expr {10 * $dbu}]
    set ::guard_shapes [dict create]
    set ::guard_bins [dict create]
    set ::guards {}
    set ::guard_keepouts {}

    set below [dict create]
    foreach name $layer_names {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            fail "guard: no layer $name"
        }
        dict set ::guard_shapes $name {}
        set lower [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
        if {$lower ne "NULL" && [$lower getName] in $layer_names} {
            dict set below $name [$lower getName]
        }
    }

    # every shape on the guarded layers; clock segments along their layer also as
    # candidates
    set clock_segments {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set clock [guard_wanted $net]
            $walk begin $wire
            while {[$walk next $shape]} {
                set box [$shape getBox]
                set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$shape getTechLayer] getName]]
                }
                if {$clock && [lindex $names 0] in $::guard_pin_layers} {
                    lappend ::guard_keepouts $coords
                }
                foreach name $names {
                    if {![dict exists $::guard_shapes $name]} {
                        continue
                    }
                    guard_add $name {*}$coords
                    lassign $coords x1 y1 x2 y2
                    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
                    if {$clock && ![$shape isVia] && ($horizontal ? $x2 - $x1 > $y2 - $y1 : $y2 - $y1 > $x2 - $x1)} {
                        lappend clock_segments [list $name $horizontal {*}$coords]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set coords [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set names [list [[$sbox getTechLayer] getName]]
                }
                foreach name $names {
                    if {[dict exists $::guard_shapes $name]} {
                        guard_add $name {*}$coords
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [[$box getTechLayer] getName]
                if {[dict exists $::guard_shapes $name]} {
                    guard_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    # macros and partitions by their own obstructions and pins; an instance that is
    # not placed as drawn counts by its outline on every guarded layer
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            set box [$inst getBBox]
            foreach name [dict keys $::guard_shapes] {
                guard_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            continue
        }
        lassign [$inst getLocation] ox oy
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || ![dict exists $::guard_shapes [$layer getName]]} {
                continue
            }
            guard_add [$layer getName] [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] \
                [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]
        }
    }

    # guards on each side of each clock segment, one a track, each one wire wide,
    # the first at the layer's spacing from the segment; and the segment's
    # footprint on the guarded layer below
    set length 0
    foreach segment $clock_segments {
        lassign $segment name horizontal x1 y1 x2 y2
        set layer [$tech findLayer $name]
        set width [$layer getWidth]
        set spacing [$layer getSpacing]
        set pitch [$layer getPitch]
        for {set track 0} {$track < $tracks} {incr track} {
            set near [expr {$spacing + $track * $pitch}]
            set far [expr {$near + $width}]
            if {$horizontal} {
                incr length [guard_place $name $x1 [expr {$y2 + $near}] $x2 [expr {$y2 + $far}] x]
                incr length [guard_place $name $x1 [expr {$y1 - $far}] $x2 [expr {$y1 - $near}] x]
            } else {
                incr length [guard_place $name [expr {$x2 + $near}] $y1 [expr {$x2 + $far}] $y2 y]
                incr length [guard_place $name [expr {$x1 - $far}] $y1 [expr {$x1 - $near}] $y2 y]
            }
        }
        if {[dict exists $below $name]} {
            set lower [dict get $below $name]
            incr length [guard_place $lower $x1 $y1 $x2 $y2 [expr {$horizontal ? "x" : "y"}] \
                [[$tech findLayer $lower] getSpacing]]
        }
    }
    unset ::guard_shapes ::guard_bins
    return [list [llength $::guards] [expr {$length / double($dbu)}]]
}

proc unguard_clock_tracks {} {
    foreach obstruction $::guards {
        odb::dbObstruction_destroy $obstruction
    }
    set ::guards {}
    set ::guard_keepouts {}
}

# A new cell under a held wire on the pin layers could not be reached. While new
# cells are legalized, the held nets' wires and vias on those layers, widened by
# the clearance below (um), are placement blockages; they are removed after each
# legalization, so that fill covers those sites again
set guard_pin_layers {Metal1 Metal2}
set guard_keepout_clearance 0
rename detailed_placement guard_detailed_placement
proc detailed_placement {args} {
    set block [ord::get_db_block]
    set reach [expr {round($::guard_keepout_clearance * [$block getDefUnits])}]
    set blockages {}
    foreach box $::guard_keepouts {
        lassign $box x1 y1 x2 y2
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
            [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    }
    set status [catch {uplevel 1 [list guard_detailed_placement {*}$args]} result options]
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    return -options $options $result
}

# The router also rips up and routes again released wires next to the change,
# clock trunks included. While it runs, every routed clock trunk and branch net is
# therefore held: its wire is copied into special wires, which the router keeps
# as they are and routes around, and is taken back unchanged once the router is
# done. Leaves stay free, since new cells sit under them and need their wires
# moved to reach their pins.
proc hold_clock_nets {} {
    set ::held {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        if {![guard_wanted $net] || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend ::held [list $net $wire $swire]
    }
    return [llength $::held]
}

proc release_clock_nets {} {
    foreach item $::held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
    set ::held {}
}

# guards within this distance (um) of a cell whose pin the router finds shut in are
# let go, and the router runs again; if none is near, the held wires near it are
# let go
set guard_clearance 2.0

# lets go of the guards near a cell, or else of the held nets near it; returns
# what it freed
proc guard_clear {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    set reach [expr {round($::guard_clearance * [$block getDefUnits])}]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    set freed {}
    set guards {}
    foreach obstruction $::guards {
        set box [$obstruction getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set layer [[$box getTechLayer] getName]
            odb::dbObstruction_destroy $obstruction
            lappend freed "a guard on $layer"
        } else {
            lappend guards $obstruction
        }
    }
    set ::guards $guards
    if {[llength $freed] > 0} {
        return $freed
    }
    set kept {}
    foreach item $::held {
        lassign $item net wire swire
        set near 0
        foreach sbox [$swire getWires] {
            if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
                set near 1
                break
            }
        }
        if {$near} {
            odb::dbSWire_destroy $swire
            $net clearSpecial
            $wire attach $net
            lappend freed [$net getName]
        } else {
            lappend kept $item
        }
    }
    set ::held $kept
    return $freed
}

# the router's command, with the clock nets held around each run. A pin that the
# held wires or the guards shut in stops the router before it routes: the guards
# near that cell are let go, or else the held wires near it, and the router runs
# again
rename detailed_route guard_detailed_route
proc detailed_route {args} {
    set count [hold_clock_nets]
    puts "guard: $count clock trunk and branch nets held while the router runs"
    for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set status [catch {uplevel 1 [list guard_detailed_route {*}$args]} result options]
        set text [utl::teeStringEnd]
        set names [lsort -unique [lmap {all name} [regexp -all -inline {No access point for ([^/ ]+)/} $text] {set name}]]
        if {$status == 0 || $attempt >= 5 || [llength $names] == 0} {
            break
        }
        set freed {}
        foreach name $names {
            set near [guard_clear $name]
            if {[llength $near] > 0} {
                lappend ::changes "let go near $name, whose pin was shut in: [join $near {, }]"
                puts "guard: let go near $name: [join $near {, }]"
                lappend freed {*}$near
            }
        }
        if {[llength $freed] == 0} {
            break
        }
    }
    release_clock_nets
    return -options $options $result
}
