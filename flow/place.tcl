source flow/common.tcl
read_stage 4_pdn
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers that take a RAM's read data stand in the two rows at its pins, with nothing
# between; pins are 11.24 um apart and a scan flop is 16.8 um wide, so bits alternate rows
proc read_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[$load isInputSignal] && [string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[$load isInputSignal] && [string match sg13g2_buf_* $master]} {
            return [read_register [$inst findITerm X]]
        }
    }
    return NULL
}

set core_box [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set halo [expr {int($ram_halo * $dbu)}]
set read_registers {}
foreach ram [$block getInsts] {
    if {[lsearch -exact $ram_masters [[$ram getMaster] getName]] < 0} {
        continue
    }
    set ram_box [$ram getBBox]
    set middle [expr {([$ram_box yMin] + [$ram_box yMax]) / 2}]
    set registers {}
    foreach output [$ram getITerms] {
        if {[$output isOutputSignal]} {
            set register [read_register $output]
            if {$register ne "NULL"} {
                set pin_box [$output getBBox]
                lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
                set below [expr {[$pin_box yMin] < $middle}]
            }
        }
    }
    set index 0
    set row_end {0 0}
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x register
        set step [expr {$index % 2}]
        if {$below} {
            set rows_down [expr {([$ram_box yMin] - $halo - [$core_box yMin]) / $row_height - 1 - $step}]
        } else {
            set rows_down [expr {([$ram_box yMax] + $halo - [$core_box yMin] + $row_height - 1) / $row_height + $step}]
        }
        set y [expr {[$core_box yMin] + $rows_down * $row_height}]
        set width [[$register getMaster] getWidth]
        set x [expr {(($pin_x - $width / 2 - [$core_box xMin]) / $site_width) * $site_width + [$core_box xMin]}]
        set x [expr {max($x, [lindex $row_end $step])}]
        set x [expr {min($x, [$core_box xMax] - $width)}]
        $register setOrient [expr {$rows_down % 2 == 0 ? "R0" : "MX"}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend read_registers $register
        lset row_end $step [expr {$x + $width}]
        incr index
    }
}

# synthesis keeps the names of registers only, so the guides hold a unit's registers
# and not its gates. A gate joins a guide when every guided cell that it reaches over
# small nets lies in that one guide; repeated, this takes in the gates between them.
# Without it, high-fanout controls such as the slot count draw each pin's comparators
# out of its guide, and 2,300 nets cross the top of the pin logic
for {set pass 0} {$pass < $guide_passes} {incr pass} {
    set joins {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $guide_net_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && [lsearch -exact $groups $group] < 0} {
                    lappend groups $group
                }
            }
        }
        if {[llength $groups] == 1} {
            lappend joins $inst [lindex $groups 0]
        }
    }
    foreach {inst group} $joins {
        $group addInst $inst
    }
    puts "guides: [expr {[llength $joins] / 2}] gates joined in pass $pass"
}

# first placement, then the scan chains by where the flops landed
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# free the read registers again, so that repair may size them
foreach register $read_registers {
    $register setPlacementStatus PLACED
}

# tie nets in groups of neighbouring pins, ahead of the repairs
split_buffered_ties $tie_group_size

# a buffer at every port that switches, kept by the repairs that follow
set_opt_config -keep_port_buffers 1
buffer_ports

# clock inputs that only the other mode times get no port buffer from
# buffer_ports, so each takes one by hand
foreach port $clock_ports_unbuffered {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# spare islands after the chains, so that no spare joins one, and after the port
# buffers, which are the logic of the top's port rows
source flow/spares.tcl
place_spare_islands $build/reports/place_spares.rpt

# repair: slew, load and fanout, scan_en included although functional
# constraints may hold it by case analysis
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement

# legalizing moves cells far enough on long nets to break a slew limit again; the
# placer's own buffering leaves long rebuffer chains, such as on rst_n, for timing repair.
# Timing repair comes last, because a slew repair after it strings rst_n into one
# chain of 40 buffers again (recovery -2.8 ns)
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup
split_buffered_ties
detailed_placement
check_placement -verbose -report_file_name $build/reports/place_check.rpt

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/place_worst_by_clock.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 3 \
    > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 3 -format end > $build/reports/place_hold.rpt
report_worst_slack -max -digits 3 > $build/reports/place_summary.rpt
report_tns -max -digits 3 >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
