set level $::env(LEVEL)
set out $::env(CONGESTION_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
file mkdir $out

proc fail {message} {
    puts "congestion error: $message"
    exit 1
}

# the level's routing settings
# the configuration is read in an interpreter of its own, in which source does nothing,
# because the top's configuration sources the partition's latency from its build folder
interp create settings
settings eval {proc source {args} {}}
set handle [open flow/$level.cfg.tcl]
settings eval [read $handle]
close $handle
foreach name {signal_layers route_adjustments band_adjustments column_adjustments ram_band_rows ram_masters} {
    if {![settings eval [list info exists $name]]} {
        fail "flow/$level.cfg.tcl sets no $name"
    }
    set $name [settings eval [list set $name]]
}
interp delete settings

# technology, cells, RAMs and hardened blocks
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $ram_masters {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/lef/$macro.lef
    }
}
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the router takes a net with wires for routed and leaves it out, so the detailed
# routes are dropped and every signal net is routed again from its pins
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "congestion: detailed routes of $dropped nets dropped"

# with GCELL_EMPTY set, every signal net is removed but one, so that the gcell usage
# left after the route is what the obstructions and the layer adjustments take
if {[info exists ::env(GCELL_EMPTY)] && $::env(GCELL_EMPTY)} {
    set kept ""
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$kept eq "" && [llength [$net getITerms]] == 2} {
            set kept [$net getName]
            continue
        }
        odb::dbNet_destroy $net
    }
    puts "congestion: every signal net removed but $kept"
}

# layers and adjustments as the routing stage sets them
set_routing_layers -signal $signal_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# the bands beside the RAMs and the logic column west of them, as the routing stage
# takes them. The router cuts a region's share from the layer's adjusted capacity, and
# where an edge of a region has no capacity left it wraps the cut to about 65,530 tracks
# (GRT-0113, GRT-0114), which inflates that layer's figure in the resource table
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set margin [expr {$ram_band_rows * $row_height}]
    set region [list [$core_box xMin] [expr {[$box yMin] - $margin}] [$core_box xMax] [expr {[$box yMax] + $margin}]]
    set region [lmap value $region {expr {$value / double($dbu)}}]
    foreach {layer adjustment} $band_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        puts "congestion: band $region on $layer at $adjustment"
    }
}

set ram_west [$core_box xMax]
set ram_south [$core_box yMax]
foreach inst [$block getInsts] {
    if {[lsearch -exact $ram_masters [[$inst getMaster] getName]] >= 0} {
        set ram_west [expr {min($ram_west, [[$inst getBBox] xMin])}]
        set ram_south [expr {min($ram_south, [[$inst getBBox] yMin])}]
    }
}
if {[llength $column_adjustments] > 0} {
    set region [list [$core_box xMin] [expr {$ram_south - 2 * $ram_band_rows * $row_height}] $ram_west [$core_box yMax]]
    set region [lmap value $region {expr {$value / double($dbu)}}]
    foreach {layer adjustment} $column_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        puts "congestion: column $region on $layer at $adjustment"
    }
}

# global route; the router's warnings, the wrapped capacities among them, need -verbose
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

# capacity and usage of every gcell on every routing layer, and the boxes of the
# hardened blocks and macros, for the tables by layer and area. The congestion report
# gives no layer, so the grid that the router leaves in the database is read instead
if {[info exists ::env(GCELL_TABLE)] && $::env(GCELL_TABLE) ne ""} {
    write_db $out/groute.odb
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        fail "the router left no gcell grid in the database"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set handle [open $::env(GCELL_TABLE) w]
    puts $handle "layer\tx_index\ty_index\tx0_um\ty0_um\tx1_um\ty1_um\tcapacity\tusage"
    set edges [concat $xs [$die xMax]]
    set rises [concat $ys [$die yMax]]
    set counted 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set x0 [expr {[lindex $edges $i] / double($dbu)}]
            set x1 [expr {[lindex $edges [expr {$i + 1}]] / double($dbu)}]
            for {set j 0} {$j < [llength $ys]} {incr j} {
                set capacity [$grid getCapacity $layer $i $j]
                set usage [$grid getUsage $layer $i $j]
                if {$capacity == 0 && $usage == 0} {
                    continue
                }
                set y0 [expr {[lindex $rises $j] / double($dbu)}]
                set y1 [expr {[lindex $rises [expr {$j + 1}]] / double($dbu)}]
                puts $handle [join [list $name $i $j $x0 $y0 $x1 $y1 $capacity $usage] "\t"]
                incr counted
            }
        }
    }
    close $handle
    if {$counted == 0} {
        fail "the gcell grid holds no capacity on any layer"
    }
    set handle [open $::env(GCELL_TABLE).blocks w]
    puts $handle "instance\tmaster\tclass\tx0_um\ty0_um\tx1_um\ty1_um"
    puts $handle [join [list die - DIE 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] "\t"]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $handle [join [list [$inst getName] [$master getName] BLOCK \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
    }
    close $handle
    puts "congestion: $counted gcell layers written to $::env(GCELL_TABLE), grid [llength $xs] x [llength $ys]"
}

if {$::env(IMAGE_WIDTH) == 0} {
    exit 0
}

# the heat map and its legend are set in a viewer of their own, which closes when the
# picture is written
set picture [list save_image -width $::env(IMAGE_WIDTH) $out/congestion.png]
gui::show [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/Macro" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    {gui::set_heatmap Routing ShowLegend 1} \
    {gui::fit} \
    $picture] "\n"] false
if {![file exists $out/congestion.png]} {
    fail "no picture written"
}
