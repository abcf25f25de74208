# the block's timing views are written without drivers and derates, which the
# chip sets again, and without the clocks generated on forwarded-clock ports, so
# that each keeps its arc from the clock pin. The flat design is read the same
# way, so that both sides time the same paths from ideal inputs
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] flat_load.tcl]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
unset_timing_derate

set forwarded {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![$source is_top_level_port]} {
            continue
        }
        if {[get_property $source direction] eq "output"} {
            lappend forwarded [get_full_name $source]
            delete_generated_clock $clock
            break
        }
        lappend clock_ports [get_full_name $source]
    }
}
if {![llength $forwarded]} {
    fail "no clock is generated on an output port"
}

# the ports compared: both ends of every bus and every single port
set ends {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        if {![dict exists $ends $base]} {
            dict set ends $base [list $index $index]
        }
        lassign [dict get $ends $base] low high
        dict set ends $base [list [expr {min($low, $index)}] [expr {max($high, $index)}]]
    } else {
        dict set ends $name {}
    }
}
set samples {}
dict for {base range} $ends {
    if {![llength $range]} {
        lappend samples $base
    } else {
        foreach index [lsort -unique -integer $range] {
            lappend samples "$base\[$index\]"
        }
    }
}

# a clock edge's time in the waveform, in ns
proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

proc path_clock {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} {
        fail "unparsed path tag [$path tag]"
    }
    list $clock $edge
}

set table [open $::env(FLAT_OUT) w]
puts $table "corner\tport\tkind\tvalue_ns\tclock\tendpoint"
proc row {port kind value clock endpoint} {
    puts $::table [join [list $::corner $port $kind [format %.4f $value] $clock $endpoint] "\t"]
}

foreach name [lsort $samples] {
    set port [get_ports $name]
    set figures 0
    if {[get_property $port direction] eq "input" && $name ni $clock_ports} {
        # setup: data from the port less the capture clock's latency from its pin;
        # hold the other way round, as a timing model states them
        set bounded {}
        foreach {kind delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1] {
                if {[$end is_path_delay]} {
                    set bounded [get_full_name [[$end path] pin]]
                    continue
                }
                # recovery and removal stand in a model as setup and hold
                set role [string map {recovery setup removal hold} [$end check_role]]
                if {$role ne $kind} {
                    continue
                }
                set path [$end path]
                set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
                set clock [expr {[$end target_clk_delay] * 1e9}]
                set margin [expr {[$end margin] * 1e9}]
                set figure [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
                if {$worst eq "" || $figure > [lindex $worst 0]} {
                    set worst [list $figure [get_name [$end target_clk]] [get_full_name [$path pin]]]
                }
            }
            if {$worst ne ""} {
                row $name $kind {*}$worst
                incr figures
            }
        }
        # a port bounded by set_max_delay has no figure against a clock
        if {!$figures && $bounded ne ""} {
            row $name bounded 0 - $bounded
            incr figures
        }
    } elseif {$name in $forwarded} {
        # latency of each clock edge from its clock pin, early and late
        set arrivals {}
        with_output_to_variable text [list report_arrival -digits 6 $port]
        foreach {all clock edge rise_early rise_late fall_early fall_late} [regexp -all -inline \
            {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
            set offset [edge_time $clock $edge]
            foreach side {early late early late} value [list $rise_early $rise_late $fall_early $fall_late] {
                if {[string is double -strict $value]} {
                    lappend arrivals $side [expr {$value - $offset}] $clock
                }
            }
        }
        if {![llength $arrivals]} {
            fail "no clock arrives at the forwarded clock port $name"
        }
        set early {}
        set late {}
        foreach {side value clock} $arrivals {
            if {$side eq "early" && ($early eq "" || $value < [lindex $early 0])} {
                set early [list $value $clock]
            }
            if {$side eq "late" && ($late eq "" || $value > [lindex $late 0])} {
                set late [list $value $clock]
            }
        }
        row $name clock_early {*}$early $name
        row $name clock_late {*}$late $name
        incr figures 2
    } elseif {[get_property $port direction] eq "output"} {
        # clock to output: the arrival at the port from the launching edge
        foreach {kind delay} {output_late max output_early min} {
            set worst {}
            foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 100] {
                set path [$end path]
                lassign [path_clock $path] clock edge
                set figure [expr {[$path arrival] * 1e9 - [edge_time $clock $edge]}]
                set later [expr {$delay eq "max"}]
                if {$worst eq "" || ($later && $figure > [lindex $worst 0]) || (!$later && $figure < [lindex $worst 0])} {
                    set worst [list $figure $clock [get_full_name [[$path start_path] pin]]]
                }
            }
            if {$worst ne ""} {
                row $name $kind {*}$worst
                incr figures
            }
        }
    }
    if {[get_property $port direction] eq "output"} {
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [get_ports $name] 0] max]]
        row $name load $load - -
    }
    if {!$figures} {
        row $name none 0 - -
    }
}
close $table
puts "view_timing: $corner corner, [llength $samples] ports written to $::env(FLAT_OUT)"
