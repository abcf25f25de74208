# the partition's clock latency at the slow corner, as the top's configuration reads it
set corners {slow}
source flow/common.tcl
set ::clock_tree_built 1
read_stage 6_final
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set clock [get_clocks -quiet clk_fast]
if {$clock eq ""} {
    fail "no clk_fast in the partition's constraints"
}
set clock_port [get_ports clk]

# latency counts from the clock pin's first load. The constraints put a driving cell in
# front of the port, whose delay shows there and which the top replaces by its own tree
set root_loads [get_pins -of_objects [get_nets -of_objects $clock_port] -filter "direction == input"]
if {[llength $root_loads] == 0} {
    fail "the clock port drives nothing"
}
set offset [tcl::mathfunc::min {*}[lmap pin $root_loads {get_property $pin arrival_max_rise}]]

proc latencies {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend values [expr {$arrival - $::offset}]
    }
    if {[llength $values] == 0} {
        fail "no register clock pins to measure"
    }
    return $values
}

# every register and memory clock pin
set all [latencies [all_registers -clock clk_fast -clock_pins]]

# registers on the ports that meet the top's divided clocks
set exchange_inputs [get_ports {vec_valid vec_first vec_ts[*] vec_char[*] cmp_delay[*] tbl_req tbl_write tbl_addr[*] tbl_wdata[*]}]
set exchange_outputs [get_ports {tbl_rdata[*] tbl_ack fail_valid fail_mask[*] conflict pg_idle}]
set port_pins {}
foreach end [get_fanout -from $exchange_inputs -endpoints_only] {
    lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock]
}
foreach start [get_fanin -to $exchange_outputs -startpoints_only] {
    if {[get_property $start is_register_clock]} {
        lappend port_pins $start
    }
}
set ports [latencies [lsort -unique $port_pins]]

# settings for the top, rewritten only when they change, so that the top is not laid out
# again for a partition whose tree came out the same
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set settings [join [list \
    "# written by flow/partition_latency.tcl from $build/6_final.odb" \
    [format "# %d registers %.3f to %.3f ns, %d on the ports %.3f to %.3f ns" [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $ports] \
        [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]] \
    [format "set partition_clock_latency %.3f" $mean] \
    [format "set partition_clock_latency_max %.3f" [tcl::mathfunc::max {*}$all]] \
    [format "set partition_port_latency {%.3f %.3f}" [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]] \
] "\n"]
set file $build/clock_latency.tcl
set old ""
if {[file exists $file]} {
    set handle [open $file]
    set old [string trimright [read $handle] "\n"]
    close $handle
}
if {$old ne $settings} {
    set handle [open $file w]
    puts $handle $settings
    close $handle
}
puts [format "partition latency: mean %.3f ns, max %.3f ns, ports %.3f to %.3f ns, %.3f ns at the first load left out%s" \
    $mean [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $offset \
    [expr {$old eq $settings ? ", unchanged" : ""}]]
