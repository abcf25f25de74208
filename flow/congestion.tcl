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
