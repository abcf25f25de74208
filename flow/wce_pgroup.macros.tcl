# table RAMs in a column flush with the core's east edge
set rams [instances_of $ram_masters]
set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]
set ram_x [expr {[lindex $core 2] - $ram_width}]
set ram_y $ram_column_bottom
foreach ram $rams orient $ram_orients {
    fix_instance $ram $ram_x $ram_y $orient
    set ram_y [expr {$ram_y + $ram_height}]
    if {$orient eq "MX"} {
        set ram_y [expr {$ram_y + $ram_middle_band}]
    } else {
        set ram_y [expr {$ram_y + $ram_pair_gap}]
    }
}

# the bands between the RAMs carry their nets west to the logic column. Cells stay in
# the rows next to the RAMs, for the read registers and the hold cells of the RAM inputs,
# and the rest of each band is a soft blockage, so that only routes cross it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {$ram_band_rows * $row_height / double($dbu)}]
set edges [list $pin_logic_top]
foreach ram $rams {
    set box [[$block findInst $ram] getBBox]
    lappend edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
lappend edges [lindex $core 3]
foreach {low high} $edges {
    if {$high - $low > 2 * $margin} {
        create_blockage -region [list $ram_x [expr {$low + $margin}] [lindex $core 2] [expr {$high - $margin}]] -soft
    }
}

# each pin's logic above its own ports
lassign [lindex [dict get $pin_spans bottom] 0] start end
set slot [expr {($end - $start) / $pin_count}]
set held_bottom [expr {$pin_logic_top - $held_band}]
for {set pin 0} {$pin < $pin_count} {incr pin} {
    set x [expr {$start + $pin * $slot}]
    guide pin$pin [list $x [lindex $core 1] [expr {$x + $slot}] $held_bottom] [list [format $pin_unit $pin]]
}

# the held entries of each table above its four pins, so that only the read data of
# each RAM runs south through the logic column
set pins_per_table [expr {$pin_count / [llength $rams]}]
for {set table 0} {$table < [llength $rams]} {incr table} {
    set x [expr {$start + $table * $pins_per_table * $slot}]
    guide held$table [list $x $held_bottom [expr {$x + $pins_per_table * $slot}] $pin_logic_top] \
        [list [format $held_unit $table]]
}
