source [file join [file dirname [info script]] flat_load.tcl]

# every register and memory clock pin of the top's own registers, with its net, the
# late arrival of its rising edge at both ends of the analysis, and its worst slew.
# Partition registers are left out, since their leaves belong to the partition
set handle [open $out w]
puts $handle "corner\tclock\tnet\tpin\tlate_ns\tearly_ns\tslew_ns"
set count 0
foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        fail "no net at [get_full_name $pin]"
    }
    set net_name [get_full_name $net]
    if {[string first / $net_name] >= 0} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
        lappend slews [get_property $pin $property]
    }
    foreach clock [get_property $pin clocks] {
        if {$late eq "" || $early eq "" || "" in $slews} {
            fail "no arrival or slew at [get_full_name $pin]"
        }
        puts $handle [join [list $corner [get_name $clock] $net_name [get_full_name $pin] $late $early \
            [tcl::mathfunc::max {*}$slews]] "\t"]
        incr count
    }
}
close $handle
if {$count == 0} {
    fail "no clocked register pin at the top"
}
puts "clock_leaves: $corner corner, $count clock pins written to $out"
