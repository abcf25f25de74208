set corners {slow}
source flow/common.tcl

# the clock leaves of the released top, each with its driver's place and the
# arrival of its registers, for the metal-only ECO to choose a leaf by
set ::clock_tree_built 1
read_db $::env(LEAVES_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
extract_as_signoff $build/leaves {slow max}

set handle [open $::env(LEAVES_OUT) w]
puts $handle "net\tclock\tloads\tdriver_x_um\tdriver_y_um\tlate_ns\tearly_ns"
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set loads 0
    set late ""
    set early ""
    set clock ""
    set place {0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [[$iterm getInst] getLocation]
        }
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        incr loads
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            continue
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        set clock [join [lmap item [get_property $pin clocks] {get_name $item}] ,]
    }
    puts $handle [format "%s\t%s\t%d\t%.2f\t%.2f\t%s\t%s" [$net getName] $clock $loads \
        [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}] $late $early]
}
close $handle
