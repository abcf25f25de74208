set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.cfg.tcl

set_thread_count $::env(THREADS)

# technology and cells: the platform's views, which sign-off reads too, and the
# kit's for a RAM that the platform lacks
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sign-off's extraction: the kit's nominal rules with the technology LEF's cut
# resistances, which the platform's setRC.tcl lowers tenfold, and the capacitance
# scaled by the spread of the kit's other rule sets, 1.12 at the slow corner and
# 0.88 at the fast one, with resistance unscaled
set cut_resistances {}
set layer ""
set handle [open $platform/lef/sg13g2_tech.lef]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line all name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line all ohms]} {
        dict set cut_resistances $layer $ohms
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    }
}
close $handle
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

proc use_cut_resistances {} {
    if {[dict size $::cut_resistances] == 0} {
        fail "no cut resistances of the technology LEF were read"
    }
    dict for {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# extracts once and reads the parasitics of each corner loaded; spef_names maps a
# corner to the file name written in folder
proc extract_as_signoff {folder spef_names} {
    use_cut_resistances
    file mkdir $folder
    extract_parasitics -ext_model_file $::extraction_rules -exact
    write_spef $folder/nominal.spef
    set handle [open $folder/nominal.spef]
    set text [read $handle]
    close $handle
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        fail "the extracted SPEF has no capacitance unit of 1 PF"
    }
    dict for {corner name} $spef_names {
        set scale [dict get $::capacitance_scales $corner]
        set handle [open $folder/$name.spef w]
        puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $handle
        set option [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option $folder/$name.spef
    }
    file delete $folder/nominal.spef
}

proc view {folder file} {
    if {[file exists $::platform/$folder/$file]} {
        return $::platform/$folder/$file
    }
    return $::kit/$folder/$file
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# corners: a stage script may set corners before it sources this file; placement
# runs at the slow corner alone, the tree and routing repair hold at the fast one too
if {![info exists corners]} {
    set corners {slow}
}
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
# the platform's RAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which
# no wire meets; the kit's copy, otherwise the same, has the intended 0.064 pF
proc ram_liberty {macro corner} {
    set file $::kit/lib/${macro}_$corner.lib
    if {[file exists $file]} {
        return $file
    }
    return [view lib ${macro}_$corner.lib]
}

foreach macro $ram_masters {
    read_lef [view lef $macro.lef]
}
foreach block $block_views {
    read_lef [dict get $block lef]
}
foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach macro $ram_masters {
        read_liberty {*}$option [ram_liberty $macro [dict get $ram_corner $corner]]
    }
    foreach block $block_views {
        read_liberty {*}$option [dict get $block lib $corner]
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_constraints
    source $::platform/setRC.tcl
}

# a tie net with buffers behind it is taken for a reset net by the repairs, which
# string buffers along it that routing then slows past the slew limit (1.98 ns at a
# RESET_B). The pins that such a net reaches, or an unbuffered net of more pins than
# a group, are given tie cells of their own, each for a group of neighbouring pins of
# the same value, and every tie net is then left alone. Ahead of the repairs, groups
# of the fanout limit keep them from giving each RAM pin a tie (840 in a partition)
proc split_buffered_ties {{group_size 1}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set split 0
    set ties [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ? $inst : [continue]}}]
    foreach tie $ties {
        set master [[$tie getMaster] getName]
        set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        # a held tie net, such as a spare's, keeps its loads, inverters and buffers among them
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set pending [list [list $net [expr {$master eq "sg13g2_tiehi"}]]]
        set pins {}
        set chain {}
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] current high
            set pending [lrange $pending 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $kind] || [string match sg13g2_inv_* $kind]} {
                    set next [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
                    lappend pending [list $next [expr {[string match sg13g2_inv_* $kind] ? !$high : $high}]]
                    lappend chain $inst
                } else {
                    lappend pins [list $iterm $high]
                }
            }
        }
        if {[llength $chain] == 0 && [llength $pins] <= $group_size} {
            continue
        }
        foreach high {1 0} {
            set located {}
            foreach entry $pins {
                if {[lindex $entry 1] == $high} {
                    set box [[lindex $entry 0] getBBox]
                    lappend located [list [lindex $entry 0] [$box xMin] [$box yMin]]
                }
            }
            # pins in columns of the group span, each column from south to north, cut into
            # groups that stay within that span of their first pin
            set span [expr {int($::tie_group_span * $::dbu)}]
            set keyed {}
            foreach entry $located {
                lappend keyed [list {*}$entry [expr {[lindex $entry 1] / $span}]]
            }
            set groups {}
            set group {}
            foreach entry [lsort -integer -index 3 [lsort -integer -index 2 $keyed]] {
                lassign [lindex $group 0] first_iterm first_x first_y
                if {[llength $group] > 0 && ([llength $group] >= $group_size
                        || abs([lindex $entry 1] - $first_x) + abs([lindex $entry 2] - $first_y) > $span)} {
                    lappend groups $group
                    set group {}
                }
                lappend group [lrange $entry 0 2]
            }
            if {[llength $group] > 0} {
                lappend groups $group
            }
            foreach group $groups {
                set name tie_split_$split
                set cell [odb::dbInst_create $block [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
                set tie_net [odb::dbNet_create $block ${name}_net]
                [$cell findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $tie_net
                set x 0
                set y 0
                foreach entry $group {
                    lassign $entry iterm pin_x pin_y
                    $iterm disconnect
                    $iterm connect $tie_net
                    incr x $pin_x
                    incr y $pin_y
                }
                $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $cell setPlacementStatus PLACED
                incr split
            }
        }
        foreach inst $chain {
            foreach iterm [$inst getITerms] {
                set old [$iterm getNet]
                $iterm disconnect
                if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbInst_destroy $tie
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    puts "ties: $split tie cells, each for at most $group_size pins"
}

proc fail {message} {
    puts "flow error: $message"
    exit 1
}

if {[info exists ::env(STAGE_HOOK)]} {
    source $::env(STAGE_HOOK)
}

# Every endpoint must be timed. Two kinds are left to their own constraints:
# forwarded clock ports, which carry a generated clock and no data, and the
# first stages of the reset synchronizers, which a max delay from the reset
# port bounds. Anything else stops the run.
proc check_endpoints {report} {
    check_setup -unconstrained_endpoints -verbose > $report
    set forwarded {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend forwarded [get_full_name $source]
        }
    }
    set open {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {$name in $forwarded} {
            continue
        }
        set bounded 0
        foreach pattern $::reset_first_stages {
            if {[string match $pattern $name]} {
                set bounded 1
            }
        }
        if {!$bounded} {
            lappend open $name
        }
    }
    close $handle
    if {[llength $open]} {
        fail "[llength $open] unconstrained endpoints, first [lindex $open 0], see $report"
    }
}
