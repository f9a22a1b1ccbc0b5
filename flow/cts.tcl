# ----------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair in every mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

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
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -sink_clustering_size $max_fanout \
    -max_skew             $clock_max_skew \
    -apply_ndr            none

# Port budgets follow the tree, so every mode reads its constraints again.
set clock_tree_built 1
read_modes
estimate_parasitics -placement

report_scenes $report_dir/6_cts_unrepaired_scenes.rpt
report_insertion $report_dir/6_cts_unrepaired_insertion.rpt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set added_cells [dict create]
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

repair_timing -setup -setup_margin $tree_setup_margin
global_connect

set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}

repair_timing -hold -hold_margin $tree_hold_margin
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
report_skew $report_dir/6_cts_skew.rpt
report_port_skew $report_dir/6_cts_port_skew.rpt
report_scan_inputs $report_dir/6_cts_scan_inputs.rpt
report_channels $report_dir/6_cts_channels.rpt
report_design_area > $report_dir/6_cts_area.rpt

save_stage 6_cts
