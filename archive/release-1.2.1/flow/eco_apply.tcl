set corners {slow fast}
source flow/common.tcl

# the released top, timed in the functional mode so that clock leaves can be chosen
# by their arrival
set ::clock_tree_built 1
read_db $build/6_final.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
use_cut_resistances

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]
file mkdir $build/eco
source flow/eco_procs.tcl
source flow/eco_guard.tcl

# released cells, which the closing stage keeps untouched
set handle [open $build/eco/released_cells.txt w]
foreach inst [$block getInsts] {
    puts $handle [$inst getName]
}
close $handle

# the patch names cells and nets as the routed netlist writes them; the database
# keeps an escaped name without its backslash and with its brackets escaped
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {\[ \\[ \] \\]} [string trim [string range $name 1 end]]]
    }
    return $name
}

proc instance {name} {
    set name [db_name $name]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "patch: no instance $name"
    }
    return $inst
}

proc pin {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "patch: no pin $pin on $name"
    }
    return $iterm
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the patch's commands; clock, tree and tie requests wait until the new cells
# have their places
set new_cells {}
set new_flops {}
set clock_requests {}
set tree_requests {}
set tie_requests {}

proc eco_add_net {name} {
    set name [db_name $name]
    if {[$::block findNet $name] ne "NULL"} {
        fail "patch: net $name exists"
    }
    odb::dbNet_create $::block $name
}

# new registers become scan flops of the same pins, stitched into a chain below
proc eco_add_cell {name master} {
    set name [db_name $name]
    if {[regexp {^sg13g2_dfrbpq_[0-9]+$} $master]} {
        set master sg13g2_sdfrbpq_1
        lappend ::new_flops $name
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        fail "patch: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        fail "patch: instance $name exists"
    }
    odb::dbInst_create $::block $cell $name
    lappend ::new_cells $name
}

proc eco_connect {name pin net} {
    set target [$::block findNet [db_name $net]]
    if {$target eq "NULL"} {
        fail "patch: no net $net"
    }
    set iterm [pin $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        fail "patch: $name/$pin is connected already"
    }
    $iterm connect $target
}

proc eco_disconnect {name pin} {
    set iterm [pin $name $pin]
    if {[$iterm getNet] eq "NULL"} {
        fail "patch: $name/$pin is not connected"
    }
    $iterm disconnect
}

proc eco_tie {name pin value} {
    pin $name $pin
    lappend ::tie_requests [list [db_name $name] $pin $value]
}

proc eco_clock {name pin root} {
    pin $name $pin
    if {[$::block findNet [db_name $root]] eq "NULL"} {
        fail "patch: no clock root $root"
    }
    lappend ::clock_requests [list [db_name $name] $pin [db_name $root]]
}

proc eco_tree {name pin root} {
    pin $name $pin
    if {[$::block findNet [db_name $root]] eq "NULL"} {
        fail "patch: no tree root $root"
    }
    lappend ::tree_requests [list [db_name $name] $pin [db_name $root]]
}

# clock arrivals of the released registers, on sign-off's extraction, before the
# patch opens any net
extract_as_signoff $build/eco {slow max fast min}
set clock_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
        dict set clock_arrival [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
    }
}
estimate_parasitics -placement

set changes {}
lassign [guard_clock_tracks $eco_guard_layers $eco_guard_tracks $eco_guard_margin $eco_guard_shortest] guard_count guard_length
lappend changes [format "guarded %d stretches (%.1f um) of free track near the clock trunks and branches on %s while routing" \
    $guard_count $guard_length [join $eco_guard_layers {, }]]
remove_fillers
set before [snapshot]
global_route -start_incremental
source $::env(ECO_PATCH)
puts "patch: [llength $new_cells] cells, [llength $new_flops] registers"

# places: each new cell at the mean of the placed cells on its nets, repeated so
# that cells joined only to new cells follow their neighbours
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} {
        dict set placed [$inst getName] [location $inst]
    }
}
set pending $new_cells
for {set pass 0} {$pass < 50 && [llength $pending] > 0} {incr pass} {
    set left {}
    foreach name $pending {
        # a wide net says little about where the cell belongs, unless it is all
        set points {}
        foreach widest {16 100000} {
            foreach iterm [[instance $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {[llength [$net getITerms]] > $widest} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [[$other getInst] getName]
                    if {$neighbour ne $name && [dict exists $placed $neighbour]} {
                        lappend points [dict get $placed $neighbour]
                    }
                }
            }
            if {[llength $points] > 0} {
                break
            }
        }
        if {[llength $points] == 0} {
            lappend left $name
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        dict set placed $name [list $x $y]
    }
    set pending $left
}
if {[llength $pending] > 0} {
    fail "patch: no place found for [llength $pending] cells, first [lindex $pending 0]"
}

# then every new cell moves to the mean of all its neighbours, new ones included, so
# that a cell placed from its inputs alone is drawn towards its loads
proc neighbour_mean {name} {
    set points {}
    foreach widest {16 100000} {
        foreach iterm [[instance $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $widest} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour ne $name && [dict exists $::placed $neighbour]} {
                    lappend points [dict get $::placed $neighbour]
                }
            }
        }
        if {[llength $points] > 0} {
            break
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}
for {set pass 0} {$pass < 8} {incr pass} {
    set moved [dict create]
    foreach name $new_cells {
        dict set moved $name [neighbour_mean $name]
    }
    set placed [dict merge $placed $moved]
}
foreach name $new_cells {
    lassign [dict get $placed $name] x y
    set inst [instance $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# leaves of a buffered tree: the nets below root, through buffers, that drive
# anything else
proc tree_leaves {root} {
    set leaves {}
    set pending [list [$::block findNet $root]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend pending [[output_of $inst] getNet]
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] > 0} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

# the fanout limit of the library binds the trees too
set fanout_limit 8
proc loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [location [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

proc join_leaf {name pin net reason} {
    [pin $name $pin] connect $net
    lappend ::changes "connected $name/$pin to [$net getName] ($reason)"
}

# a full leaf gets a sibling: a buffer of its driver's kind beside it, on the same
# input net, which the new pins then share
set leaf_count 0
set sibling_arrival [dict create]
proc sibling_leaf {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
        fail "no buffer drives the full leaf [$net getName]"
    }
    set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {[loads $input] >= $::fanout_limit} {
        fail "the leaf [$net getName] is full and so is the net above it"
    }
    set name eco_leaf_$::leaf_count
    incr ::leaf_count
    set cell [odb::dbInst_create $::block [$driver getMaster] $name]
    set leaf [odb::dbNet_create $::block ${name}_net]
    if {[$net getSigType] eq "CLOCK"} {
        $leaf setSigType CLOCK
    }
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $leaf
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set ::placed $name [location $cell]
    lappend ::new_cells $name
    lappend ::changes "added $name beside [$driver getName] as a sibling of the full leaf [$net getName]"
    return $leaf
}

# reset and scan-enable pins: the nearest leaf with room, else a sibling of the
# nearest leaf
proc nearest_leaf {name pin root} {
    set here [dict get $::placed $name]
    set best ""
    set nearest ""
    foreach leaf [tree_leaves $root] {
        set net [lindex $leaf 0]
        set span [distance $here [driver_location $net]]
        if {$nearest eq "" || $span < [lindex $nearest 1]} {
            set nearest [list $net $span]
        }
        if {[loads $net] >= $::fanout_limit} {
            continue
        }
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    if {$best eq "" && $nearest ne ""} {
        set best [list [sibling_leaf [lindex $nearest 0]] [lindex $nearest 1]]
    }
    if {$best eq ""} {
        fail "no leaf under $root for $name/$pin"
    }
    join_leaf $name $pin [lindex $best 0] "leaf [format %.0f [expr {[lindex $best 1] / double($::dbu)}]] um away"
}

foreach request $tree_requests {
    nearest_leaf {*}$request
}

# clock pins: a leaf whose registers see the median arrival of the tree, within
# 50 ps, and of those the nearest with room; else the leaf of the closest arrival
proc leaf_arrival {net sinks} {
    if {[dict exists $::sibling_arrival [$net getName]]} {
        return [dict get $::sibling_arrival [$net getName]]
    }
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {[dict exists $::clock_arrival $name]} {
            return [dict get $::clock_arrival $name]
        }
    }
    return ""
}

set arrival_report [open $build/reports/eco_clock_leaves.txt w]
foreach request $clock_requests {
    lassign $request name pin root
    set here [dict get $placed $name]
    set candidates {}
    set full {}
    set arrivals {}
    foreach leaf [tree_leaves $root] {
        lassign $leaf net sinks
        set arrival [leaf_arrival $net $sinks]
        if {$arrival eq ""} {
            continue
        }
        lappend arrivals $arrival
        set entry [list $net $arrival [distance $here [driver_location $net]]]
        if {[loads $net] < $fanout_limit} {
            lappend candidates $entry
        } else {
            lappend full $entry
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no timed clock leaf under $root for $name/$pin"
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    # every leaf full: a sibling of the leaf nearest the median arrival
    if {[llength $candidates] == 0} {
        set closest [lindex [lsort -real -command [list apply {{target a b} {
            expr {abs([lindex $a 1] - $target) < abs([lindex $b 1] - $target) ? -1 : 1}
        }} $target] $full] 0]
        lassign $closest net arrival span
        set sibling [sibling_leaf $net]
        dict set sibling_arrival [$sibling getName] $arrival
        set candidates [list [list $sibling $arrival $span]]
    }
    set near [lmap candidate $candidates {expr {abs([lindex $candidate 1] - $target) <= 0.05 ? $candidate : [continue]}}]
    if {[llength $near] > 0} {
        set choice [lindex [lsort -integer -index 2 $near] 0]
    } else {
        set choice [lindex [lsort -real -command [list apply {{target a b} {
            expr {abs([lindex $a 1] - $target) < abs([lindex $b 1] - $target) ? -1 : 1}
        }} $target] $candidates] 0]
    }
    lassign $choice net arrival span
    join_leaf $name $pin $net [format "arrival %.3f ns against the median %.3f" $arrival $target]
    puts $arrival_report [format "%s/%s %s arrival %.3f median %.3f distance %.0f um" $name $pin [$net getName] \
        $arrival $target [expr {$span / double($dbu)}]]
}
close $arrival_report

# ties: one cell beside the pins it holds
set tie_count 0
proc tie_pins {name pins value prefix} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie_name ${prefix}_tie_$::tie_count
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $tie_name]
    set net [odb::dbNet_create $::block ${tie_name}_net]
    [$cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    foreach pin $pins {
        [pin $name $pin] connect $net
    }
    $net setDoNotTouch 1
    lassign [dict get $::placed $name] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set ::placed $tie_name [list $x $y]
    lappend ::new_cells $tie_name
    incr ::tie_count
}
foreach request $tie_requests {
    lassign $request name pin value
    tie_pins $name [list $pin] $value eco
}

# scan: each new register joins the chain of its clock after the nearest flop whose
# successor has the same clock, so that no chain gains a clock change. No register
# goes in behind a synchronizer's first stage or among the divider registers that
# end their chain, and a new first stage is followed by its own second stage
set chain_rows {}
set handle [open $build/scan_chains_1.0.tsv]
gets $handle header
while {[gets $handle line] >= 0} {
    lappend chain_rows [split $line "\t"]
}
close $handle

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 1
        }
    }
    return 0
}

# splices name into the chain after row index
proc chain_after {name index} {
    lassign [lindex $::chain_rows $index] chain position member clock
    set next [lindex $::chain_rows [expr {$index + 1}] 2]
    set shift_in [pin $next SCD]
    set shift_net [$shift_in getNet]
    $shift_in disconnect
    [pin $name SCD] connect $shift_net
    $shift_in connect [[pin $name Q] getNet]
    lappend ::changes "chained $name after $member and before $next in chain $chain"
    nearest_leaf $name SCE $::scan_enable_root
    set ::chain_rows [linsert $::chain_rows [expr {$index + 1}] [list $chain 0 $name $clock]]
}

proc row_of {name} {
    for {set index 0} {$index < [llength $::chain_rows]} {incr index} {
        if {[lindex $::chain_rows $index 2] eq $name} {
            return $index
        }
    }
    return -1
}

set scan_enable_root [[[$block findBTerm scan_en] getNet] getName]
set second_stages {}
foreach name $new_flops {
    if {[matches $name $sync_first_stage]} {
        set partner ""
        foreach iterm [[[pin $name Q] getNet] getITerms] {
            set load [[$iterm getInst] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && $load in $new_flops} {
                set partner $load
            }
        }
        if {$partner eq ""} {
            fail "scan: the new first stage $name drives no new second stage"
        }
        dict set second_stages $name $partner
    }
}
set partners [dict values $second_stages]

foreach name $new_flops {
    if {$name in $partners} {
        continue
    }
    set clock_net [[pin $name CLK] getNet]
    set clock ""
    foreach iterm [$clock_net getITerms] {
        set row [row_of [[$iterm getInst] getName]]
        if {$row >= 0} {
            set clock [lindex $chain_rows $row 3]
            break
        }
    }
    if {$clock eq ""} {
        fail "scan: no chained register shares the clock leaf of $name"
    }
    set here [dict get $placed $name]
    set best ""
    for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
        lassign [lindex $chain_rows $index] chain position member member_clock
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position next next_clock
        if {$chain ne $next_chain || $member_clock ne $clock || $next_clock ne $clock} {
            continue
        }
        if {[matches $member $sync_first_stage] || [matches $member $chain_last] || [matches $next $chain_last]} {
            continue
        }
        set span [distance $here [location [instance $member]]]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $index $span]
        }
    }
    if {$best eq ""} {
        fail "scan: no place in a $clock chain for $name"
    }
    set index [lindex $best 0]
    chain_after $name $index
    if {[dict exists $second_stages $name]} {
        chain_after [dict get $second_stages $name] [expr {$index + 1}]
    }
}
set handle [open $build/eco/scan_chains.tsv w]
puts $handle $header
set last_chain ""
set count 0
foreach row $chain_rows {
    lassign $row chain position member clock
    if {$chain ne $last_chain} {
        set count 0
    }
    puts $handle [join [list $chain $count $member $clock] "\t"]
    incr count
    set last_chain $chain
}
close $handle

# spare islands for later metal-only changes, inputs tied low and outputs open
set island 0
foreach centre $spare_islands {
    lassign $centre x y
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    set cell 0
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${island}_$cell
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $name [list $x $y]
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
            tie_pins $name $inputs 0 spare_$island
            $inst setDoNotTouch 1
            lappend new_cells $name
            incr cell
        }
    }
    lappend changes "spare island $island at [lindex $centre 0] [lindex $centre 1] um: $cell cells"
    incr island
}

# new cells legalized with every released cell locked, then the changed nets routed
set routed [route_changes $before]

# a net that the router leaves with a marker is routed again from a new guide, with
# another seed of the router's choices
proc marker_nets {} {
    set handle [open $::build/reports/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    return [lmap name $names {string range $name 4 end}]
}
for {set pass 1} {$pass <= 3 && [llength [marker_nets]] > 0} {incr pass} {
    set names [marker_nets]
    lappend changes "routed again for a router marker: [join $names {, }]"
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
    detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed $pass {*}$route_layers
}
puts "eco apply: [llength $new_cells] cells placed, $routed nets routed"

set handle [open $build/reports/eco_apply_changes.txt w]
puts $handle [join $changes "\n"]
close $handle

unguard_clock_tracks
write_db $build/7_apply.odb
