source [file join [file dirname [info script]] flat_load.tcl]

foreach name {POWER_CLOCK POWER_PERIOD POWER_RATES POWER_HELD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set scan_clock $::env(POWER_CLOCK)
set period $::env(POWER_PERIOD)
set stopped [expr {[info exists ::env(POWER_STOPPED_CLOCKS)] ? $::env(POWER_STOPPED_CLOCKS) : ""}]
set inputs [expr {[info exists ::env(POWER_INPUTS)] ? $::env(POWER_INPUTS) : ""}]

# shift clock
# the functional clocks are taken out, because the tester holds them in shift
foreach name $stopped {
    if {[get_clocks -quiet $name] eq ""} {
        fail "no clock $name to stop in $::env(FLAT_SDC)"
    }
    delete_clock [get_clocks $name]
}
if {[get_clocks -quiet $scan_clock] eq ""} {
    fail "no clock $scan_clock in $::env(FLAT_SDC)"
}
set clock_period [get_property [get_clocks $scan_clock] period]
if {abs($clock_period - $period) > 1e-6} {
    fail "$scan_clock has a period of $clock_period ns in $::env(FLAT_SDC), shift runs at $period ns"
}
foreach clock [all_clocks] {
    if {[get_name $clock] ne $scan_clock && ![get_property $clock is_generated]} {
        fail "clock [get_name $clock] is left beside $scan_clock"
    }
}
set clock_density [expr {2.0 / $period}]

# held ports
# the engine takes a pin's level from its activity and not from the case
# analysis, so a held port also gets no toggles and its level as duty
set held {}
foreach pair $::env(POWER_HELD) {
    lassign [split $pair =] name level
    set port [get_ports -quiet $name]
    if {$port eq "" || $level ni {0 1}} {
        fail "cannot hold $pair"
    }
    set_case_analysis $level $port
    set_power_activity -input_ports $port -density 0 -duty $level
    lappend held $name
}
set held_levels [join $::env(POWER_HELD) {, }]

# other inputs quiet and low
set_power_activity -input -density 0 -duty 0

# drivers that a tie cell or a held port holds; the engine would seed a tie
# cell's output as an input
set held_drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set level [sta::pin_sim_logic_value $pin]
    if {$level in {0 1} && ![sta::is_clock $pin]} {
        set_power_activity -pins $pin -density 0 -duty $level
        incr held_drivers
    }
}

# blocks: memories and partitions
# the engine reaches a block's outputs only through a sequential function, so
# the views that make reads give each output one, and the outputs' own
# activities are set below
set blocks {}
set block_outputs {}
set block_clock_outputs {}
foreach cell [get_cells *] {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend blocks $cell
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                lappend block_clock_outputs $pin
            } else {
                lappend block_outputs $pin
            }
        }
    }
}
if {[llength $block_clock_outputs]} {
    set_power_activity -pins $block_clock_outputs -density $clock_density -duty 0.5
}

# flip-flops on the scan clock; the spares, whose clock pins are tied, stay quiet
set flops {}
foreach pin [all_registers -clock $scan_clock -edge_triggered -output_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_memory] && ![get_property $cell is_macro] && ![sta::is_clock $pin]} {
        lappend flops $pin
    }
}
if {![llength $flops]} {
    fail "no flip-flop outputs found"
}

# clock gates
# scan_en opens every gate in shift, and the engine reads only the functional
# enable, so each gated clock is given the scan clock's rate
set gates {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_slgcp_*"] {
    set test [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
    if {[sta::pin_sim_logic_value $test] ne "1"} {
        fail "clock gate [get_full_name $cell] is not held open by scan_en"
    }
    lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
}
if {[llength $gates]} {
    set_power_activity -pins $gates -density $clock_density -duty 0.5
}

# memory enables
# the engine weights each memory clock energy by the product of its enables'
# duties. Where a port's MEN shares a net with its write or read enable, MEN is
# given a duty of 1, so that the product is the probability of that one net
set shared {}
foreach cell $blocks {
    if {![get_property $cell is_memory]} {
        continue
    }
    foreach prefix {A B} {
        set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${prefix}_MEN"]
        if {$enable eq ""} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $enable]]
        foreach other {WEN REN} {
            set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${prefix}_$other"]
            if {$pin ne "" && [get_full_name [get_nets -of_objects $pin]] eq $net} {
                lappend shared [list $enable $pin]
                break
            }
        }
    }
}

# partition inputs, as the top drives them, per rate
proc read_inputs {file} {
    if {![file readable $file]} {
        fail "missing input activities $file"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[lindex $lines 0] ne "port\ttoggles\tduty"} {
        fail "unparsed header in $file"
    }
    set activities {}
    foreach line [lrange $lines 1 end] {
        if {[llength [split $line "\t"]] != 3} {
            fail "unparsed line in $file: $line"
        }
        lassign [split $line "\t"] port toggles duty
        if {[get_ports -quiet $port] eq "" || ![string is double -strict $toggles] || ![string is double -strict $duty]} {
            fail "unparsed line in $file: $line"
        }
        dict set activities $port [list $toggles $duty]
    }
    return $activities
}

proc activity_of {pin} {
    lassign [get_property $pin activity] density duty origin
    list [expr {$density * $::period * 1e-9}] $duty $origin
}

# every signal pin of a cell with an output; antenna diodes have none
set counted_pins {}
foreach cell [get_cells *] {
    set pins [get_pins -of_objects $cell]
    if {[lsearch -exact [lmap pin $pins { get_property $pin direction }] output] < 0} {
        continue
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "internal"} {
            lappend counted_pins $pin
        }
    }
}

set out $::env(FLAT_OUT)
set summary [open $out.summary w]
puts $summary "level\t$::env(FLAT_TOP)"
puts $summary "clock\t$scan_clock $period"
puts $summary "held\t$held_levels"
puts $summary "stopped\t$stopped"
puts $summary "flops\t[llength $flops]"
puts $summary "clock_gates\t[llength $gates]"
puts $summary "held_drivers\t$held_drivers"
puts $summary "blocks\t[llength $blocks]"
puts $summary "shared_enables\t[llength $shared]"

foreach rate $::env(POWER_RATES) {
    set toggle_density [expr {$rate / $period}]
    set_power_activity -pins $flops -density $toggle_density -duty 0.5

    # memory read data and partition outputs change with the registers behind
    # them, so they get the flip-flops' rate
    if {[llength $block_outputs]} {
        set_power_activity -pins $block_outputs -density $toggle_density -duty 0.5
    }
    if {$inputs ne ""} {
        dict for {port activity} [read_inputs $inputs.$rate.tsv] {
            if {$port in $held} {
                continue
            }
            lassign $activity toggles duty
            if {[sta::is_clock [sta::get_port_pin [get_ports $port]]]} {
                continue
            }
            set_power_activity -input_ports [get_ports $port] -density [expr {$toggles / $period}] -duty $duty
        }
    }
    foreach pair $shared {
        lassign $pair enable other
        unset_power_activity -pins $enable
    }
    foreach pair $shared {
        lassign $pair enable other
        lassign [get_property $other activity] density
        set_power_activity -pins $enable -density [expr {$density * 1e-9}] -duty 1
    }

    report_power -digits 6 > $out.$rate.rpt

    # pins that the engine gave no activity
    set counted 0
    set unknown {}
    foreach pin [concat $counted_pins [get_ports *]] {
        incr counted
        if {[lindex [get_property $pin activity] 2] eq "unknown"} {
            lappend unknown [get_full_name $pin]
        }
    }
    puts $summary "pins $rate\t$counted [llength $unknown] [lrange $unknown 0 4]"

    # register, memory and partition clock pins below the scan clock's rate
    set slow_clocks {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![sta::is_clock $pin]} {
            incr unclocked
            continue
        }
        set toggles [lindex [activity_of $pin] 0]
        if {abs($toggles - 2.0) > 0.01} {
            lappend slow_clocks "[get_full_name $pin]=[format %.3f $toggles]"
        }
    }
    puts $summary "clock_pins $rate\t[expr {[llength [all_registers -clock_pins]] - $unclocked}] [llength $slow_clocks] [lrange $slow_clocks 0 4]"
    puts $summary "unclocked $rate\t$unclocked"

    # memories: the enables' duties, one figure for enables on one net, and power
    foreach cell $blocks {
        if {![get_property $cell is_memory]} {
            continue
        }
        set duties {}
        foreach prefix {A B} {
            set nets {}
            foreach name {MEN WEN REN} {
                set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ${prefix}_$name"]
                if {$pin ne ""} {
                    dict lappend nets [get_full_name [get_nets -of_objects $pin]] ${prefix}_$name
                }
            }
            dict for {net names} $nets {
                set pin [get_pins -of_objects $cell -filter "lib_pin_name == [lindex $names end]"]
                lappend duties "[join $names =] [format %.3f [lindex [activity_of $pin] 1]]"
            }
        }
        set power [sta::instance_power $cell [sta::cmd_scene]]
        puts $summary "memory $rate\t[get_full_name $cell]\t[get_property $cell ref_name]\t[join $duties {, }]\t$power"
    }

    # this level's outputs, which the top takes for a partition's, and the
    # inputs that this level drives into each partition
    set toggles {}
    foreach port [get_ports * -filter "direction == output"] {
        set pin [sta::get_port_pin $port]
        if {![sta::is_clock $pin]} {
            lappend toggles [lindex [activity_of $pin] 0]
        }
    }
    if {[llength $toggles]} {
        puts $summary "outputs $rate\t[llength $toggles] [format %.4f [expr {[tcl::mathop::+ {*}$toggles] / [llength $toggles]}]]\
            [format %.4f [tcl::mathfunc::max {*}$toggles]]"
    }
    set partitions {}
    foreach cell $blocks {
        if {[get_property $cell is_macro]} {
            lappend partitions $cell
        }
    }
    if {[llength $partitions]} {
        set activities {}
        foreach cell $partitions {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set port [get_property $pin lib_pin_name]
                lassign [activity_of $pin] toggles duty origin
                if {$origin eq "unknown"} {
                    fail "no activity at partition input [get_full_name $pin]"
                }
                if {![dict exists $activities $port] || $toggles > [lindex [dict get $activities $port] 0]} {
                    dict set activities $port [list $toggles $duty]
                }
            }
        }
        set stream [open $out.inputs.$rate.tsv w]
        puts $stream "port\ttoggles\tduty"
        dict for {port activity} $activities {
            puts $stream "$port\t[format %.6f [lindex $activity 0]]\t[format %.4f [lindex $activity 1]]"
        }
        close $stream
    }
}
close $summary
puts "shift_power: $::env(FLAT_TOP) reported at rates $::env(POWER_RATES)"
