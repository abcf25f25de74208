# one corner a session: with several loaded, every view gets the slow corner's
# clock to output, which hides hold misses at the top
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}

# a shift view reads each partition as its shift model, because the partition's
# functional views hold scan_en at 0 and carry no arc on it. The configuration sets
# the views as common.tcl sources it, so their paths are changed as they are set
proc shift_models {args} {
    set ::block_views [lmap block $::block_views {
        dict set block lib [dict map {name file} [dict get $block lib] {
            regsub {_([a-z]+)\.lib$} $file {_shift_\1.lib}
        }]
    }]
}
if {$mode eq "shift"} {
    trace add variable ::block_views write shift_models
}
source flow/common.tcl

# the views carry each mode's constraints as sign-off reads them: func with scan_en
# held at 0, which only the layout flow leaves free, and shift with scan_mode held
# at 1 and scan_en free
unset -nocomplain scan_enable_free
switch $mode {
    func {
        set view ${level}_$corner
    }
    shift {
        set view ${level}_shift_$corner
        proc read_constraints {} {
            read_sdc $::env(SHIFT_SDC_FILE)
        }
    }
    default {
        fail "unknown view mode $mode"
    }
}

# the netlist with supply pins needs no timing
if {[info exists ::env(VIEW_NETLIST)]} {
    read_db $build/$::env(VIEW_STAGE).odb
    write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
    exit
}

# the constraints leave out drivers and derates for a timing view, which the top sets
# again, and the forwarded clock, whose arc from clk the top derives its own from.
# Constraints that set drivers in every case have them ignored here, because the
# model would count the clock pin's driver into every arc
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
read_stage $::env(VIEW_STAGE)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
unset_timing_derate

# clocks generated on output ports go for the same reason as in the partition
set outputs [lmap port [all_outputs] {get_full_name $port}]
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $outputs} {
            lappend forwarded [get_full_name $source]
            delete_generated_clock $clock
            break
        }
    }
}
set_propagated_clock [all_clocks]

# the view's wires as sign-off extracts them at its corner, so that the top reads
# what flat timing reads. Each session extracts into a folder of its own, because
# make -j runs them side by side and the nominal SPEF has the same name in each
extract_as_signoff $build/views/$view [list $corner $corner]

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# range of a group from the opening brace after start to its closing brace
proc group_end {text start} {
    set depth 0
    set index [string first "\{" $text $start]
    while {$index >= 0} {
        set open [string first "\{" $text [expr {$index + 1}]]
        set close [string first "\}" $text [expr {$index + 1}]]
        if {$open >= 0 && $open < $close} {
            incr depth
            set index $open
        } elseif {$depth == 0} {
            return $close
        } else {
            incr depth -1
            set index $close
        }
    }
    fail "unbalanced group after $start"
}

# rectangles {x1 y1 x2 y2} less one box
proc subtract {rects box} {
    lassign $box bx1 by1 bx2 by2
    set result {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
            lappend result $rect
            continue
        }
        if {$by1 > $y1} {
            lappend result [list $x1 $y1 $x2 $by1]
        }
        if {$by2 < $y2} {
            lappend result [list $x1 $by2 $x2 $y2]
        }
        set low [expr {max($y1, $by1)}]
        set high [expr {min($y2, $by2)}]
        if {$bx1 > $x1} {
            lappend result [list $x1 $low $bx1 $high]
        }
        if {$bx2 < $x2} {
            lappend result [list $bx2 $low $x2 $high]
        }
    }
    return $result
}

proc rect_lines {rects dbu} {
    lmap rect [lsort -real -index 1 [lsort -real -index 0 $rects]] {
        format "     RECT  %s ;" [join [lmap value $rect {regsub {\.?0+$} [format %.3f [expr {$value / double($dbu)}]] {}}] " "]
    }
}

# abstract
if {$corner eq "slow" && $mode eq "func"} {
    if {![info exists ::env(ABSTRACT_FOR_CHIP)]} {
        # shapes are bloated and merged rather than whole layers blocked, because the
        # top's TopMetal1 straps land on the supply pins, which a blocked layer would cover
        write_abstract_lef $build/$level.lef
    } else {
        # the block's abstract for the chip: every layer up to the level's own top layer
        # is blocked over the block but for the pins, the supply straps and the keep-outs,
        # and the layers above are left to the chip. The signal pins are the router's
        # own, with their antenna figures
        write_abstract_lef $build/${level}_pins.lef
        set text [read_text $build/${level}_pins.lef]
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        set die [$block getDieArea]
        set footprint [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} {
                set box [$blockage getBBox]
                set footprint [subtract $footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }

        set tech [$block getTech]
        set highest 0
        foreach name [concat [split $signal_layers -] $supply_pin_layers] {
            set highest [expr {max($highest, [[$tech findLayer $name] getRoutingLevel])}]
        }
        set obstructions {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
                dict set obstructions [$layer getName] $footprint
            }
        }

        # pins, each cleared by the layer's spacing
        set supply_pins {}
        foreach bterm [$block getBTerms] {
            set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    if {$supply && [$layer getName] ni $supply_pin_layers} {
                        continue
                    }
                    set clear [$layer getSpacing]
                    set name [$layer getName]
                    dict set obstructions $name [subtract [dict get $obstructions $name] [list \
                        [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]]
                }
            }
        }

        # supply pins: the straps on the grid's pin layers, joined along their length
        set straps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            set columns {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_pin_layers} {
                        continue
                    }
                    dict lappend columns [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]] \
                        [list [$box yMin] [$box yMax]]
                }
            }
            set lines {}
            dict for {column spans} $columns {
                lassign $column name x1 x2
                set spans [lsort -integer -index 0 $spans]
                lassign [lindex $spans 0] low high
                foreach span [lrange $spans 1 end] {
                    lassign $span y1 y2
                    if {$y1 <= $high} {
                        set high [expr {max($high, $y2)}]
                        continue
                    }
                    dict lappend straps $name [list $x1 $low $x2 $high]
                    lappend lines [list $name $x1 $low $x2 $high]
                    lassign $span low high
                }
                dict lappend straps $name [list $x1 $low $x2 $high]
                lappend lines [list $name $x1 $low $x2 $high]
            }
            set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
            set pin "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
            foreach name [lsort -unique [lmap line $lines {lindex $line 0}]] {
                append pin "      LAYER $name ;\n"
                set rects [lmap line $lines {expr {[lindex $line 0] eq $name ? [lrange $line 1 end] : [continue]}}]
                append pin [join [lmap line [rect_lines $rects $dbu] {string cat "  " $line}] "\n"] "\n"
            }
            append pin "    END\n  END [$net getName]\n"
            lappend supply_pins $pin
        }
        dict for {name rects} $straps {
            set clear [[$tech findLayer $name] getSpacing]
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                dict set obstructions $name [subtract [dict get $obstructions $name] \
                    [list [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]]
            }
        }

        # the footprint as overlap geometry, so that the chip may place into a keep-out
        set obs "  OBS\n    LAYER OVERLAP ;\n[join [rect_lines $footprint $dbu] "\n"]\n"
        foreach layer [$tech getLayers] {
            if {[dict exists $obstructions [$layer getName]]} {
                append obs "    LAYER [$layer getName] ;\n"
                append obs [join [rect_lines [dict get $obstructions [$layer getName]] $dbu] "\n"] "\n"
            }
        }
        append obs "  END\n"

        # the router's signal pins, then ours
        set first [string first "\n  PIN " $text]
        set last [string first "\n  OBS\n" $text]
        if {$first < 0 || $last < 0} {
            fail "unexpected abstract $build/${level}_pins.lef"
        }
        set pins {}
        set at $first
        while {$at >= 0 && $at < $last} {
            set name [lindex [string range $text $at+7 [string first "\n" $text $at+1]] 0]
            set end [expr {[string first "\n  END $name\n" $text $at] + [string length "\n  END $name"]}]
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                append pins [string range $text $at+1 $end]
            }
            set at [string first "\n  PIN " $text $end]
        }
        set tail [string range $text [expr {[string first "\n  END\n" $text $last] + 7}] end]
        write_text $build/$level.lef "[string range $text 0 $first][join [list $pins {*}$supply_pins] {}]$obs$tail"
    }
}

# timing model
set model $build/$view.lib
write_timing_model -library_name $view $model

# a forwarded clock that leaves through a divider gets no arc while its clock is a
# generated one. A second model with every generated clock removed times it from the
# divider's clock pin as clock to output, and its arcs join the first model
set text [read_text $model]
set missing {}
foreach port $forwarded {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        fail "no pin $port in $model"
    }
    if {[string first "timing()" [string range $text $start [group_end $text $start]]] < 0} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    write_timing_model -library_name $view $build/${view}_forwarded.lib
    set other [read_text $build/${view}_forwarded.lib]
    set templates {}
    foreach port $missing {
        set start [string first "pin(\"$port\")" $other]
        set end [group_end $other $start]
        set arcs [string range $other [string first "      timing()" $other $start] [string last "\n" $other $end]]
        if {![string match "*timing()*" $arcs]} {
            fail "the model without generated clocks has no arc at $port either"
        }
        foreach {all name} [regexp -all -inline {\((template_\d+)\)} $arcs] {
            dict set templates $name 1
        }
        regsub -all {\((template_\d+)\)} $arcs {(forwarded_\1)} arcs
        set start [string first "pin(\"$port\")" $text]
        set at [expr {[string last "\n" $text [group_end $text $start]] + 1}]
        set text [string cat [string range $text 0 $at-1] $arcs [string range $text $at end]]
    }
    set definitions {}
    foreach name [dict keys $templates] {
        set start [string first "lu_table_template($name)" $other]
        append definitions "  lu_table_template(forwarded_$name)" \
            [string range $other [expr {$start + [string length "lu_table_template($name)"]}] [group_end $other $start]] "\n"
    }
    set cell [string first "  cell (" $text]
    set text [string cat [string range $text 0 $cell-1] $definitions [string range $text $cell end]]
    write_text $model $text
    file delete $build/${view}_forwarded.lib
    puts "abstract: arcs of [join $missing {, }] taken from the model without generated clocks"
}
