set corners {slow fast}
source flow/common.tcl

# the metal-only ECO of release 1.2 on the routed top of release 1.1: spare cells
# take the fix through their pins, and only the nets whose pins change are routed
set ::clock_tree_built 1
read_db $::env(METAL_START)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
use_cut_resistances

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $build/eco
source flow/eco_procs.tcl
source flow/eco_guard.tcl

# the nets of the start's setup paths at the slow corner that come within the window
# of the slack that the change must hold (flow/eco_setup_nets.tcl) are guarded as the
# clock wires are, so that no new wire runs beside them: a first layout laid a new
# net along such a path, which then lost 11 ps (run r30)
set ::guard_data_nets [dict create]
if {$eco_guard_setup_slack ne ""} {
    set handle [open $::env(GUARD_NETS)]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[$block findNet $line] eq "NULL"} {
            fail "guard: $::env(GUARD_NETS) names $line, which is no net of the start"
        }
        dict set ::guard_data_nets $line 1
    }
    close $handle
    if {[dict size $::guard_data_nets] == 0} {
        fail "guard: $::env(GUARD_NETS) names no net"
    }
    puts "guard: [dict size $::guard_data_nets] data nets of setup paths under $eco_guard_setup_slack ns"
}

if {$metal_top_layer ni {Metal3 Metal4 Metal5}} {
    fail "metal_top_layer is $metal_top_layer; only Metal3, Metal4 or Metal5 may carry the change"
}
set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]
puts "route: changed nets on $metal_bottom_layer to $metal_top_layer"

# the spare commands
set spares {}
set changed {}
set cut_pins {}
set cut_record {}

proc eco_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "spares: no instance $name"
    }
    if {[string match spare_* $name] && ![dict exists $::spares $name]} {
        fail "spares: $name is used before eco_spare declares it"
    }
    return $inst
}

proc eco_pin {name pin} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "spares: no pin $pin on $name"
    }
    return $iterm
}

# spare cells and their tie nets are dont_touch, which the database enforces on
# every pin change: the flag is lifted for the edit alone
proc untouched {objects script} {
    set flags [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}

proc eco_spare {name master what} {
    if {![regexp {^spare_[0-9]+_[0-9]+$} $name]} {
        fail "spares: $name is not a spare cell"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "spares: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "spares: $name is a [[$inst getMaster] getName], not a $master"
    }
    if {[dict exists $::spares $name]} {
        fail "spares: $name is declared twice"
    }
    dict set ::spares $name [list $master $what]
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "spares: net $name exists"
    }
    odb::dbNet_create $::block $name
    lappend ::changed $name
}

proc eco_cut {name pin} {
    set iterm [eco_pin $name $pin]
    if {![$iterm isInputSignal]} {
        fail "spares: $name/$pin is not an input"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "spares: $name/$pin is on no net"
    }
    untouched [list [$iterm getInst] $net] {$iterm disconnect}
    lappend ::changed [$net getName]
    dict set ::cut_pins [list $name $pin] [$net getName]
    dict set ::cut_record [list $name $pin] [$net getName]
}

proc eco_join {name pin net_name} {
    set iterm [eco_pin $name $pin]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        fail "spares: no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        fail "spares: $name/$pin is on [[$iterm getNet] getName]; cut it first"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        fail "spares: $net_name is a supply net"
    }
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                fail "spares: $net_name has a driver already, [[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] ne "OUTPUT"} {
            fail "spares: $net_name is driven by an input port"
        }
    }
    untouched [list [$iterm getInst] $net] {$iterm connect $net}
    lappend ::changed $net_name
    dict unset ::cut_pins [list $name $pin]
}

# the patch
file delete $build/reports/8_metal_changed_nets.txt
set before [snapshot]
global_route -start_incremental
source $::env(ECO_SPARES)
set changed [lsort -unique $changed]
puts "spares: [dict size $spares] spare cells, [llength $changed] changed nets"

dict for {pin net} $cut_pins {
    fail "spares: [join $pin /] was cut from $net and joined to nothing"
}
lassign [snapshot] cells_after nets_after
lassign $before cells_before nets_before
set differing {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend differing $name
    }
}
if {[lsort $differing] ne $changed} {
    fail "spares: nets with changed pins ([join [lsort $differing] {, }]) are not the recorded ones ([join $changed {, }])"
}
foreach name $changed {
    set net [$block findNet $name]
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$drivers != 1 && $loads > 0} {
        fail "spares: $name has $drivers drivers"
    }
    if {$drivers == 0 && $loads == 0 && [llength [$net getITerms]] == 0} {
        fail "spares: $name is left with no pin"
    }
}
set handle [open $build/reports/8_metal_changed_nets.txt w]
puts $handle [join $changed "\n"]
close $handle

# the wiring of a net, one element a path as the router writes it: a segment, a via
# or a patch, each with its boxes by layer
proc wire_elements {net} {
    set elements {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set element {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} {
            break
        }
        switch $op {
            0 {
                if {[llength $element] > 0} {
                    lappend elements $element
                }
                set element [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL points {} \
                    via NULL tech_via NULL rect {}]
            }
            4 { dict lappend element points [concat [$decoder getPoint] {{}}] }
            5 { dict lappend element points [$decoder getPoint_ext] }
            6 { dict set element via [$decoder getVia] }
            7 { dict set element tech_via [$decoder getTechVia] }
            8 { dict set element rect [$decoder getRect] }
            11 { dict set element rule [$decoder getRule] }
            default { fail "trim: [$net getName] holds a wire code $op that this stage does not rewrite" }
        }
    }
    if {[llength $element] > 0} {
        lappend elements $element
    }
    return [lmap element $elements {dict set element boxes [element_boxes $element]}]
}

proc element_boxes {element} {
    set layer [dict get $element layer]
    set point [lindex [dict get $element points] 0]
    lassign $point x y
    if {[dict get $element tech_via] ne "NULL" || [dict get $element via] ne "NULL"} {
        set via [expr {[dict get $element tech_via] ne "NULL" ? [dict get $element tech_via] : [dict get $element via]}]
        return [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]}]
    }
    if {[llength [dict get $element rect]] == 4} {
        lassign [dict get $element rect] x1 y1 x2 y2
        return [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    }
    set half [expr {[$layer getWidth] / 2}]
    if {[dict get $element rule] ne "NULL"} {
        set half [expr {[[dict get $element rule] getWidth] / 2}]
    }
    lassign [lindex [dict get $element points] end] x2 y2
    set xs [lsort -integer [list $x $x2]]
    set ys [lsort -integer [list $y $y2]]
    return [list [list [$layer getName] [expr {[lindex $xs 0] - $half}] [expr {[lindex $ys 0] - $half}] \
        [expr {[lindex $xs 1] + $half}] [expr {[lindex $ys 1] + $half}]]]
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer x1 y1 x2 y2
        foreach b $second {
            lassign $b other u1 v1 u2 v2
            if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                return 1
            }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    return [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
}

proc element_layers {element} {
    return [lsort -unique [lmap box [dict get $element boxes] {lindex $box 0}]]
}

# writes the kept elements back, path by path, as they were
proc rewrite_wire {net elements} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        set layer [dict get $element layer]
        if {[dict get $element rule] ne "NULL"} {
            $encoder newPath $layer [dict get $element type] [dict get $element rule]
        } else {
            $encoder newPath $layer [dict get $element type]
        }
        foreach point [dict get $element points] {
            lassign $point x y ext
            if {$ext eq ""} {
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $y $ext
            }
        }
        if {[dict get $element tech_via] ne "NULL"} {
            $encoder addTechVia [dict get $element tech_via]
        } elseif {[dict get $element via] ne "NULL"} {
            $encoder addVia [dict get $element via]
        } elseif {[llength [dict get $element rect]] == 4} {
            $encoder addRect {*}[dict get $element rect]
        }
    }
    $encoder end
}

# A net that loses a pin keeps its wiring but for the branch that served that pin
# alone: starting at the elements on the cut pin, each segment or via that serves
# no remaining pin and joins at most one other element is taken off, and so on up
# the branch; a patch goes with the last element it touched. Wires on TopMetal1 and
# TopVia1 are never taken off
proc trim_net {net cut} {
    set elements [wire_elements $net]
    set count [llength $elements]
    set pins [lmap iterm [$net getITerms] {pin_boxes $iterm}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins [lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]}]
        }
    }
    set neighbours [dict create]
    set pinned [dict create]
    set patch [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
        set element [lindex $elements $i]
        dict set patch $i [expr {[llength [dict get $element rect]] == 4}]
        dict set pinned $i 0
        foreach boxes $pins {
            if {[boxes_touch [dict get $element boxes] $boxes]} {
                dict set pinned $i 1
                break
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [dict get [lindex $elements $i] boxes] [dict get [lindex $elements $j] boxes]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    set removed [dict create]
    set pending {}
    for {set i 0} {$i < $count} {incr i} {
        foreach boxes $cut {
            if {[boxes_touch [dict get [lindex $elements $i] boxes] $boxes]} {
                lappend pending $i
            }
        }
    }
    while {[llength $pending] > 0} {
        set i [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $removed $i] || [dict get $patch $i] || [dict get $pinned $i]} {
            continue
        }
        if {[lsearch -exact [element_layers [lindex $elements $i]] TopMetal1] >= 0} {
            continue
        }
        set live [lmap j [dict get $neighbours $i] {expr {[dict exists $removed $j] || [dict get $patch $j] ? [continue] : $j}}]
        if {[llength $live] > 1} {
            continue
        }
        dict set removed $i 1
        lappend pending {*}$live
    }
    # patches touching only removed elements go too
    for {set i 0} {$i < $count} {incr i} {
        if {![dict get $patch $i] || [dict get $pinned $i]} {
            continue
        }
        set live [lmap j [dict get $neighbours $i] {expr {[dict exists $removed $j] || [dict get $patch $j] ? [continue] : $j}}]
        if {[llength $live] == 0} {
            dict set removed $i 1
        }
    }
    set kept {}
    set gone {}
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $removed $i]} {
            lappend gone [lindex $elements $i]
        } else {
            lappend kept [lindex $elements $i]
        }
    }
    # wire that runs over a cut pin on its way to another pin cannot stay: the net is
    # then laid again whole, like a new one
    foreach element $kept {
        foreach boxes $cut {
            if {[boxes_touch [dict get $element boxes] $boxes]} {
                odb::dbWire_destroy [$net getWire]
                return [list 0 $count]
            }
        }
    }
    if {[llength $gone] > 0} {
        rewrite_wire $net $kept
    }
    return [list [llength $kept] [llength $gone]]
}

set trim_report {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set cut {}
    dict for {pin old} [dict filter $cut_record value $name] {
        lassign $pin inst_name pin_name
        lappend cut [pin_boxes [[$block findInst $inst_name] findITerm $pin_name]]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbWire_destroy [$net getWire]
        lappend trim_report "$name: wire taken off, the net keeps its driver alone"
        continue
    }
    if {[llength $cut] == 0} {
        continue
    }
    lassign [trim_net $net $cut] kept gone
    lappend trim_report "$name: $gone of [expr {$kept + $gone}] wire elements taken off with the cut pins"
}
set handle [open $build/reports/8_metal_trim.rpt w]
puts $handle [expr {[llength $trim_report] == 0 ? "no net lost a pin" : [join $trim_report "\n"]}]
close $handle

# the guarded data nets that the change itself reroutes are left to the router
foreach name $changed {
    dict unset ::guard_data_nets $name
}

# clock guards as in release 1.1, with the data nets above
lassign [guard_clock_tracks $eco_guard_layers $eco_guard_tracks $eco_guard_margin $eco_guard_shortest] guard_count guard_length
puts [format "guard: %d stretches (%.1f um) of free track near the clock trunks and branches and the guarded data nets" \
    $guard_count $guard_length]

# free tracks along the changed nets
proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set margin [expr {round($metal_track_margin * $dbu)}]
set regions {}
foreach name $changed {
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] {box_list [$iterm getBBox]}]
    foreach bterm [$net getBTerms] {
        lappend boxes [box_list [$bterm getBBox]]
    }
    if {[llength $boxes] < 2} {
        continue
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set regions $name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# every shape on the candidate layers inside a region: wires, supply wires,
# obstructions (the guards among them), cell pins and cell obstructions. The
# regions are binned on a coarse grid, so that a shape is tested against the few
# regions of its bins only
set bin_size [expr {50 * $dbu}]
set bins [dict create]
dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            dict lappend bins "$bx,$by" $name
        }
    }
}
set taken [dict create]
proc take {layer box} {
    if {$layer ni $::track_layers} {
        return
    }
    lassign $box x1 y1 x2 y2
    set names {}
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
            if {[dict exists $::bins "$bx,$by"]} {
                lappend names {*}[dict get $::bins "$bx,$by"]
            }
        }
    }
    foreach name [lsort -unique $names] {
        if {[overlaps $box [dict get $::regions $name]]} {
            dict lappend ::taken [list $name $layer] $box
        }
    }
}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach box [$via getBoxes] {
                    take [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
            } else {
                take [[$shape getTechLayer] getName] [box_list [$shape getBox]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    take [$layer getName] [box_list $sbox]
                }
            } else {
                take [[$sbox getTechLayer] getName] [box_list $sbox]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        take [[$box getTechLayer] getName] [box_list $box]
    }
}
foreach inst [$block getInsts] {
    set outline [box_list [$inst getBBox]]
    set near 0
    dict for {name region} $regions {
        if {[overlaps $outline $region]} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    foreach iterm [$inst getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            take [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        take [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}

# free length of each track of a layer inside a box: a shape closer than the
# layer's spacing to a wire on the track takes its own extent along it
proc free_tracks {layer_name region boxes} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign $region x1 y1 x2 y2
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? $y1 : $x1}]
    set high [expr {$horizontal ? $y2 : $x2}]
    set start [expr {$horizontal ? $x1 : $y1}]
    set end [expr {$horizontal ? $x2 : $y2}]
    set count 0
    set total 0
    set free 0
    # each shape goes to the tracks that it reaches, found by search in the sorted list
    set inside [lsort -integer [lmap track $tracks {expr {$track < $low || $track > $high ? [continue] : $track}}]]
    set cuts_of [dict create]
    foreach box $boxes {
        lassign $box u1 v1 u2 v2
        set near [expr {$horizontal ? $v1 - $reach : $u1 - $reach}]
        set far [expr {$horizontal ? $v2 + $reach : $u2 + $reach}]
        set first [lsearch -sorted -integer -bisect $inside $near]
        set piece [expr {$horizontal ? [list [expr {$u1 - $reach}] [expr {$u2 + $reach}]] \
            : [list [expr {$v1 - $reach}] [expr {$v2 + $reach}]]}]
        for {set index [expr {max($first, 0)}]} {$index < [llength $inside]} {incr index} {
            set track [lindex $inside $index]
            if {$track >= $far} {
                break
            }
            if {$track > $near} {
                dict lappend cuts_of $track $piece
            }
        }
    }
    foreach track $inside {
        incr count
        incr total [expr {$end - $start}]
        set cuts [expr {[dict exists $cuts_of $track] ? [dict get $cuts_of $track] : {}}]
        foreach piece [guard_subtract $start $end $cuts] {
            incr free [expr {[lindex $piece 1] - [lindex $piece 0]}]
        }
    }
    return [list $count $total $free]
}

set lines [list "free tracks inside each changed net's pin box, widened by $metal_track_margin um on each side" \
    "(um free of um on the tracks; a track is taken within the layer's spacing of any shape)" ""]
set header [format "%-40s %-26s" net "box (um)"]
foreach layer $track_layers {
    append header [format " %19s" $layer]
}
lappend lines $header
set sums [dict create]
dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set line [format "%-40s %-26s" $name [format "%.1f %.1f %.1f %.1f" [expr {$x1 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]]
    foreach layer $track_layers {
        set boxes [expr {[dict exists $taken [list $name $layer]] ? [dict get $taken [list $name $layer]] : {}}]
        lassign [free_tracks $layer $region $boxes] count total free
        dict incr sums $layer,total $total
        dict incr sums $layer,free $free
        append line [format " %9.1f of %7.1f" [expr {$free / double($dbu)}] [expr {$total / double($dbu)}]]
    }
    lappend lines $line
}
set line [format "%-40s %-26s" total ""]
foreach layer $track_layers {
    set total [expr {[dict exists $sums $layer,total] ? [dict get $sums $layer,total] : 0}]
    set free [expr {[dict exists $sums $layer,free] ? [dict get $sums $layer,free] : 0}]
    append line [format " %9.1f of %7.1f" [expr {$free / double($dbu)}] [expr {$total / double($dbu)}]]
}
lappend lines $line
set handle [open $build/reports/8_metal_tracks.rpt w]
puts $handle [join $lines "\n"]
close $handle
unset taken

# the changed nets' wiring before routing, to tell the new wiring from the kept
proc element_keys {net} {
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    return [lmap element [wire_elements $net] {
        set via [expr {[dict get $element tech_via] ne "NULL" ? [[dict get $element tech_via] getName] : \
            ([dict get $element via] ne "NULL" ? [[dict get $element via] getName] : "")}]
        list [[dict get $element layer] getName] [dict get $element points] $via [dict get $element rect] \
            [element_layers $element]
    }]
}
set wiring_before [dict create]
foreach name $changed {
    dict set wiring_before $name [element_keys [$block findNet $name]]
}

# The changed nets route on the layers of the setting, which bound their global
# routes; set_net_routing is not used, because the router then lays every changed
# net anew on those layers and drops its wires above them. Every other net with
# wiring is held as special wires while the routers run, so that neither global
# nor detailed routing can rip it up or move it, and is given back unchanged after
set route_nets [lmap name $changed {
    set net [$block findNet $name]
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 ? $net : [continue]}
}]

proc hold_unchanged {} {
    set held {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net getName] in $::changed || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set swire [odb::dbSWire_create $net ROUTED]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    return $held
}

proc release_unchanged {held} {
    foreach item $held {
        lassign $item net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

set start_time [clock milliseconds]
# the clock guards keep their own held nets in ::held
set held_nets {}
if {$metal_hold_unchanged} {
    set held_nets [hold_unchanged]
}
puts "route: [llength $held_nets] unchanged nets held in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
# The incremental global route takes off every part of a changed net's wire that
# its new guides leave out, and the router then routes the net anew. The changed
# nets' wires are therefore detached while the guides are made, and attached again
# for the router, which goes on from them
set detached {}
foreach net $route_nets {
    if {[$net getWire] ne "NULL"} {
        set wire [$net getWire]
        $wire detach
        lappend detached [list $net $wire]
    }
}
set_routing_layers -signal $metal_bottom_layer-$metal_top_layer
global_route -end_incremental -congestion_report_file $build/reports/8_metal_congestion.rpt
set_routing_layers -signal $signal_layers
foreach item $detached {
    lassign $item net wire
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
set changes {}
detailed_route -output_drc $build/reports/8_metal_drc.rpt -bridge_antennas -bottom_routing_layer $metal_bottom_layer \
    -top_routing_layer $metal_top_layer
release_unchanged $held_nets
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        $net clearGuides
    }
}
puts "route: done in [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
unguard_clock_tracks

# new and lost wiring of the changed nets, by layer; new wiring above the setting's
# top layer, or any change on TopMetal1 and its vias, fails the stage
proc element_length {key} {
    lassign $key layer points via rect
    if {$via ne "" || [llength $points] < 2} {
        return 0
    }
    lassign [lindex $points 0] x1 y1
    lassign [lindex $points 1] x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

set open {}
set lines {}
set added_length [dict create]
set removed_length [dict create]
foreach name $changed {
    set before_keys [dict get $wiring_before $name]
    set after_keys [element_keys [$block findNet $name]]
    set added [lmap key $after_keys {expr {$key in $before_keys ? [continue] : $key}}]
    set removed [lmap key $before_keys {expr {$key in $after_keys ? [continue] : $key}}]
    foreach {list totals} [list $added added_length $removed removed_length] {
        foreach key $list {
            set layers [lindex $key 4]
            set label [expr {[lindex $key 2] ne "" ? [lindex $key 2] : [lindex $key 0]}]
            dict incr $totals [lindex $key 0] [element_length $key]
            if {[lsearch -exact $layers TopMetal1] >= 0} {
                lappend open "$name: wiring on TopMetal1 changed ($label)"
            }
        }
    }
    foreach key $added {
        foreach layer [lindex $key 4] {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level > $top_level} {
                lappend open "$name: new wiring on $layer, above $metal_top_layer"
            }
        }
    }
    lappend lines [format "%-40s kept %4d  new %4d  taken off by the router %4d" $name \
        [expr {[llength $before_keys] - [llength $removed]}] [llength $added] [llength $removed]]
}
lappend lines "" "wire length by layer (um): new, taken off by the router"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set new [expr {[dict exists $added_length $layer] ? [dict get $added_length $layer] : 0}]
    set gone [expr {[dict exists $removed_length $layer] ? [dict get $removed_length $layer] : 0}]
    lappend lines [format "%-10s %9.2f %9.2f" $layer [expr {$new / double($dbu)}] [expr {$gone / double($dbu)}]]
}

# router markers
set handle [open $build/reports/8_metal_drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -nocase {violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    lappend open "the router's report is not empty but names no violation type, see $build/reports/8_metal_drc.rpt"
} elseif {$markers > 0} {
    lappend open "$markers router markers, see $build/reports/8_metal_drc.rpt"
}

# every cell where it was: the same cells, masters, places and orientations
lassign [snapshot] cells_final
set moved 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_final $name] || [dict get $cells_final $name] ne $cell} {
        lappend open "cell $name changed: [expr {[dict exists $cells_final $name] ? [dict get $cells_final $name] : {removed}}]"
        incr moved
    }
}
dict for {name cell} $cells_final {
    if {![dict exists $cells_before $name]} {
        lappend open "cell $name added: $cell"
        incr moved
    }
}
lappend lines "" "cells: [dict size $cells_before] before, [dict size $cells_final] after, $moved differ"

# the antenna rules on the changed nets; every other net's wiring is that of the
# start database, whose check passed
set antennas 0
set reports {}
foreach net $route_nets {
    incr antennas [check_antennas -net [$net getName] -report_file $build/eco/antenna.rpt]
    set handle [open $build/eco/antenna.rpt]
    append reports [read $handle]
    close $handle
}
set handle [open $build/reports/8_metal_antennas.rpt w]
puts -nonewline $handle $reports
close $handle
lappend lines "antenna violations on the changed nets: $antennas"
if {$antennas > 0} {
    lappend open "$antennas antenna violations, see $build/reports/8_metal_antennas.rpt"
}
set faults [check_wiring]
lappend lines "wiring faults: $faults" "router markers: $markers"
if {$faults > 0} {
    lappend open "$faults wiring faults"
}

set handle [open $build/reports/8_metal_wires.rpt w]
puts $handle [join [concat $lines [list "" "open: [llength $open]"] $open] "\n"]
close $handle
if {[llength $open] > 0} {
    fail "[llength $open] items open, first: [lindex $open 0]; see $build/reports/8_metal_wires.rpt"
}

write_db $build/8_metal.odb
write_def $build/8_metal.def
write_verilog $build/8_metal.v
