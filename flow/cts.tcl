# ----------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair in every mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] spare_reach.tcl]

read_libraries
read_db $flow_dir/5_place.odb
read_modes
set_wire_values

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Clock root: root buffer, root gates and test clock selects
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Core-side net of the clock pad, and the gates and selects on it
set pad_net [output_net [$block findInst $core_clock_pad]]
set root_gates {}
set register_gates {}
set test_selects {}
foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
        if {[regexp $root_gate_pattern [string map {\\ {}} [$inst getName]]]} {
            lappend root_gates $inst
        } else {
            lappend register_gates $inst
        }
    } elseif {[string match $clock_select_cells $master] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend test_selects $inst
    }
}
puts "clock root: [llength $root_gates] root gates, [llength $register_gates] register gates and\
      [llength $test_selects] test clock selects on [$pad_net getName]"

# One block gate for each engine and four more
set planned_gates [expr {[llength [engine_numbers]] + 4}]
if {[llength $root_gates] != $planned_gates} {
    error "found [llength $root_gates] root gates on [$pad_net getName], planned $planned_gates"
}

# Each test clock select stands at the core edge next to the pad of its
# functional clock, so that the port and SPI trees start beside their pads.
foreach select $test_selects {
    set pad [[[pin_net $select A0] getFirstOutput] getInst]
    set pad_box [$pad getBBox]
    set along_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set along_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    if {[$pad_box xMax] <= [$core xMin]} {
        set x [expr {[$core xMin] + [dbu $select_inset]}]
        set y $along_y
    } elseif {[$pad_box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] - [dbu $select_inset]}]
        set y $along_y
    } elseif {[$pad_box yMin] >= [$core yMax]} {
        set x $along_x
        set y [expr {[$core yMax] - [dbu $select_inset]}]
    } else {
        set x $along_x
        set y [expr {[$core yMin] + [dbu $select_inset]}]
    }
    $select setLocation $x $y
    puts "  [$select getName] beside [$pad getName]"
}

# The root buffer takes every load of the pad net at the core centre. The
# root gates stand in a ring around it, so that each gated subtree starts
# at the same point.
set root_buffer [insert_buffer -net [$pad_net getName] -buffer_cell $clock_root_buffer \
    -location [list [microns $centre_x] [microns $centre_y]] \
    -buffer_name clk_core_root -net_name clk_core_root]
set step [expr {2.0 * 3.14159265 / max(1, [llength $root_gates])}]
set index 0
foreach gate $root_gates {
    set angle [expr {$index * $step}]
    $gate setLocation [expr {round($centre_x + [dbu $root_gate_radius] * cos($angle))}] \
                      [expr {round($centre_y + [dbu $root_gate_radius] * sin($angle))}]
    incr index
}

detailed_placement
set root_cells [concat [list [$block findInst [get_full_name $root_buffer]]] $root_gates $test_selects]
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [get_full_name [sta::db_inst_to_sta $inst]]]
}

# ----------------------------------------------------------------------------
# Spare flops on leaves of their own, tied low
# ----------------------------------------------------------------------------

# Each spare flop gets a leaf buffer of its own beside it, whose input is
# tied low, so that neither draws clock power. A metal-only change that
# takes the flop moves that input to a tap of the clock tree it needs, and
# only that flop's clock starts. The leaves are no sinks of the tree build.
set db [ord::get_db]
set spare_leaf_master [$db findMaster $spare_leaf_buffer]
set spare_tie_master [$db findMaster $tie_low_master]
foreach mterm [$spare_tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set spare_tie_pin [$mterm getName]
    }
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The flop's clock pin leaves the tie net of its cluster, and the leaf's
# input takes its place there. A tie net without room, or one that is no
# tie-low net of the cluster, gives way to a new tie cell beside the leaf.
set spare_leaves {}
set spare_new_ties {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set name [$inst getName]
    regexp "^${spare_prefix}(\[0-9\]+)_" $name -> cluster
    set clock_pin [$inst findITerm CLK]
    set tie_net [$clock_pin getNet]
    $clock_pin disconnect

    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $spare_leaf_master ${name}_leaf]
    [$leaf findITerm X] connect $leaf_net
    $clock_pin connect $leaf_net
    set box [$inst getBBox]
    $leaf setLocation [$box xMax] [$box yMin]
    $leaf setPlacementStatus PLACED
    lappend spare_leaves $leaf

    set tie ""
    if {$tie_net ne "NULL"} {
        set driver [$tie_net getFirstOutput]
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
        }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne $tie_low_master
            || ![string match ${spare_prefix}${cluster}_tie_* [$tie getName]]
            || [input_loads $tie_net] >= $max_fanout} {
        set tie [odb::dbInst_create $block $spare_tie_master ${name}_leaf_tie]
        set tie_net [odb::dbNet_create $block ${name}_leaf_low]
        [$tie findITerm $spare_tie_pin] connect $tie_net
        $tie setLocation [expr {[$box xMax] + [$spare_leaf_master getWidth]}] [$box yMin]
        $tie setPlacementStatus PLACED
        lappend spare_new_ties $tie
    }
    [$leaf findITerm A] connect $tie_net
}
puts "spare clocks: [llength $spare_leaves] spare flops on leaves of their own, inputs tied low,\
      [expr {[llength $spare_leaves] - [llength $spare_new_ties]}] on a tie cell of their cluster and\
      [llength $spare_new_ties] on a new tie cell"
detailed_placement
foreach inst [concat $spare_leaves $spare_new_ties] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [get_full_name [sta::db_inst_to_sta $inst]]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the gated nets
# ----------------------------------------------------------------------------

# The SRAM clock pins are scheduled early, so they leave the tree build and
# get a short branch of their own below their block gate afterwards.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $ring_master $bank_master]} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend sram_clocks [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
}
puts "sram clocks: [llength [concat {*}[dict values $sram_clocks]]] pins on [dict size $sram_clocks] gated nets"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -sink_clustering_size $max_fanout \
    -max_skew             $clock_max_skew \
    -apply_ndr            none

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------

# Each SRAM gets a leaf buffer beside its clock pins, fed from the buffer
# of its block gate's subtree whose net passes nearest, at the tap depth
# below the gate or one level deeper. The SRAM pins then see the clock
# several stages earlier than the registers of the same gate. A deeper tap
# shares more of its wire with those registers but takes one stage of the
# offset, so an SRAM whose offset falls below the plan there goes back to
# the tap depth.
proc plain_name {name} {
    regsub {^u_core\.} [string map {\\ {}} $name] {} name
    regsub {\.u_(cell|macro)$} $name {} name
    return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc subtree_buffers {net depth} {
    if {$depth == 0} {
        return [list $net]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[subtree_buffers [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Wire that a new load at x y adds to a net, taken as the distance to the
# nearest pin of the net
proc added_wire {net x y} {
    set shortest ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$shortest eq "" || $distance < $shortest} {
            set shortest $distance
        }
    }
    return $shortest
}

# Nearest tap with a free load among the nets at the given depths
proc nearest_tap {gate_net depths x y} {
    set best ""
    foreach depth $depths {
        foreach tap [subtree_buffers $gate_net $depth] {
            if {[net_loads $tap] >= $::max_fanout} {
                continue
            }
            set distance [added_wire $tap $x $y]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $tap $distance]
            }
        }
    }
    return $best
}

set sram_branch_cells {}
set deep_leaves [dict create]
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
dict for {net_name iterms} $sram_clocks {
    set gate_net [$block findNet $net_name]

    set by_sram [dict create]
    foreach iterm $iterms {
        dict lappend by_sram [[$iterm getInst] getName] $iterm
    }
    dict for {sram_name pins} $by_sram {
        set sram_label [plain_name $sram_name]
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pin_x [expr {$sum_x / [llength $pins]}]
        set pin_y [expr {$sum_y / [llength $pins]}]

        # The pins face away from the SRAM, so the leaf stands two rows
        # off its edge, outside the halo.
        set sram_box [[$block findInst $sram_name] getBBox]
        set offset [dbu [expr {$macro_halo + 2 * $row_height}]]
        if {$pin_y <= [$sram_box yMin] + 1} {
            set pin_y [expr {[$sram_box yMin] - $offset}]
        } elseif {$pin_y >= [$sram_box yMax] - 1} {
            set pin_y [expr {[$sram_box yMax] + $offset}]
        }

        set best [nearest_tap $gate_net [list $sram_tap_depth [expr {$sram_tap_depth + 1}]] $pin_x $pin_y]
        if {$best eq ""} {
            error "no tap with a free load below [$gate_net getName] for $sram_name"
        }
        set tap [lindex $best 0]

        set leaf_net [odb::dbNet_create $block sram_clock_$sram_label]
        $leaf_net setSigType CLOCK
        set leaf [odb::dbInst_create $block $leaf_master sram_leaf_$sram_label]
        [$leaf findITerm A] connect $tap
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        $leaf setLocation $pin_x $pin_y
        $leaf setPlacementStatus PLACED
        lappend sram_branch_cells $leaf
        if {$tap ni [subtree_buffers $gate_net $sram_tap_depth]} {
            dict set deep_leaves $leaf [list $gate_net $pin_x $pin_y [lindex $pins 0]]
        }
        puts [format "sram clocks: %s from %s, %.0f um of added wire" $sram_label [$tap getName] [microns [lindex $best 1]]]
    }
}
detailed_placement

# Port budgets follow the tree, so every mode reads its constraints again.
set clock_tree_built 1
read_modes
estimate_parasitics -placement

# Mean clock arrival of the registers behind each block gate, latest and
# earliest over the scenes, which are those of the slow and fast corners
proc gate_group_arrivals {} {
    global clock_gate_cell
    set sums [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        # Spare flops on their tied leaves carry no clock.
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getName] eq $clock_gate_cell} {
            continue
        }
        lassign [gate_group $iterm] branch inversions
        set edge [expr {[[$iterm getMTerm] getName] eq "GATE_N" ? "fall" : "rise"}]
        set shift 0.0
        if {($edge eq "fall") != ($inversions % 2 == 1)} {
            set shift [expr {[get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
        }
        if {![dict exists $sums $branch]} {
            dict set sums $branch {0.0 0.0 0}
        }
        lassign [dict get $sums $branch] late early count
        set late [expr {$late + [get_property $pin arrival_max_$edge] - $shift}]
        set early [expr {$early + [get_property $pin arrival_min_$edge] - $shift}]
        dict set sums $branch [list $late $early [incr count]]
    }
    set means [dict create]
    dict for {branch sum} $sums {
        lassign $sum late early count
        dict set means $branch [list [expr {$late / $count}] [expr {$early / $count}]]
    }
    return $means
}

# Offsets of the SRAMs on deeper taps, against the plan of the slow corner
# from the latest arrivals and of the fast corner from the earliest. The
# earliest carry the early derate on both sides, which leaves the fast
# figure about a tenth below that of a session of its own.
set slow_plan [lindex [dict filter $sram_offset_plan key slow*] 1]
set fast_plan [lindex [dict filter $sram_offset_plan key fast*] 1]
set means [gate_group_arrivals]
set below {}
dict for {leaf entry} $deep_leaves {
    lassign $entry gate_net pin_x pin_y sram_pin
    lassign [dict get $means [lindex [gate_group $sram_pin] 0]] late early
    set pin [get_pins [get_full_name [sta::db_inst_to_sta [$sram_pin getInst]]]/[[$sram_pin getMTerm] getName]]
    set slow_offset [expr {$late - [get_property $pin arrival_max_rise]}]
    set fast_offset [expr {$early - [get_property $pin arrival_min_rise]}]
    set label [format "%s: offset %.3f ns slow, %.3f ns fast" [$leaf getName] $slow_offset $fast_offset]
    if {$slow_offset >= $slow_plan && $fast_offset >= $fast_plan} {
        puts "sram clocks: $label, kept one level deeper"
    } else {
        lappend below $leaf
        puts "sram clocks: $label, below the plan"
    }
}

# Every offset is read before any leaf moves, since a move leaves the
# estimates of both taps stale.
foreach leaf $below {
    lassign [dict get $deep_leaves $leaf] gate_net pin_x pin_y
    set best [nearest_tap $gate_net $sram_tap_depth $pin_x $pin_y]
    if {$best eq ""} {
        error "no tap with a free load below [$gate_net getName] for [$leaf getName]"
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    puts [format "sram clocks: %s moved to %s, %.0f um of added wire" [$leaf getName] [[lindex $best 0] getName] \
        [microns [lindex $best 1]]]
}
if {[llength $below] > 0} {
    estimate_parasitics -placement
}

if {[report_spare_reach $core_clock_pad] > 0} {
    error "spares: a spare flop stands beyond $spare_leaf_reach um of its own leaf, or its leaf is not tied low"
}
foreach inst [concat $sram_branch_cells $spare_leaves] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [get_full_name [sta::db_inst_to_sta $inst]]]
}
global_connect

report_scenes $report_dir/6_cts_unrepaired_scenes.rpt
report_insertion $report_dir/6_cts_unrepaired_insertion.rpt
report_sram_timing $report_dir/6_cts_unrepaired_sram.rpt "estimated wires, before repair"
write_db $flow_dir/6_cts_unrepaired.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set added_cells [dict create]
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

repair_timing -setup -setup_margin $tree_setup_margin -hold_margin $setup_repair_hold_margin
global_connect

set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}

repair_hold_at_endpoints $tree_hold_margin $hold_endpoint_setup $hold_delay_cell $hold_rounds -placement
repair_hold_at_endpoints $port_hold_margin $hold_endpoint_setup $hold_delay_cell $hold_rounds -placement [all_inputs]
repair_timing -hold -hold_margin $tree_hold_margin -setup_margin $hold_setup_margin -hold_missed_only
global_connect

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set added [open $report_dir/6_cts_added_cells.rpt w]
puts $added [format "%-8s %-24s %6s %10s" repair cell count area_um2]
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} {
        continue
    }
    set label [expr {[dict exists $before_hold [$inst getName]] ? "setup" : "hold"}]
    dict lappend added_cells "$label [[$inst getMaster] getName]" $inst
}
foreach key [lsort [dict keys $added_cells]] {
    lassign $key label master
    set cell [[ord::get_db] findMaster $master]
    set count [llength [dict get $added_cells $key]]
    set area [expr {[microns [$cell getWidth]] * [microns [$cell getHeight]] * $count}]
    puts $added [format "%-8s %-24s %6d %10.1f" $label $master $count $area]
}
close $added

report_scenes $report_dir/6_cts_scenes.rpt
report_insertion $report_dir/6_cts_insertion.rpt
report_clock_groups $report_dir/6_cts_clock_groups.rpt "slow corner, estimated wires"
report_hold_cells $report_dir/6_cts_hold_cells.rpt
report_sram_timing $report_dir/6_cts_sram.rpt "estimated wires"
report_skew $report_dir/6_cts_skew.rpt
report_port_skew $report_dir/6_cts_port_skew.rpt
report_scan_inputs $report_dir/6_cts_scan_inputs.rpt
report_channels $report_dir/6_cts_channels.rpt
report_design_area > $report_dir/6_cts_area.rpt

save_stage 6_cts
