# ----------------------------------------------------------------------------
# cts.tcl    Clock trees and timing repair in every mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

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
# of its block gate's subtree that stands nearest at the tap depth below
# the gate. The SRAM pins then see the clock that many stages earlier than
# the registers of the same gate.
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

set sram_branch_cells {}
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
dict for {net_name iterms} $sram_clocks {
    set taps [subtree_buffers [$block findNet $net_name] $sram_tap_depth]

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

        # Nearest tap with a free load
        set best ""
        foreach tap $taps {
            if {[net_loads $tap] >= $max_fanout} {
                continue
            }
            set driver [[$tap getFirstOutput] getInst]
            set box [$driver getBBox]
            set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $tap $distance]
            }
        }
        if {$best eq ""} {
            error "no tap with a free load below [$block findNet $net_name] for $sram_name"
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
        puts [format "sram clocks: %s from %s, %.0f um away" $sram_label [$tap getName] [microns [lindex $best 1]]]
    }
}
detailed_placement
foreach inst $sram_branch_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [get_full_name [sta::db_inst_to_sta $inst]]]
}
global_connect

# Port budgets follow the tree, so every mode reads its constraints again.
set clock_tree_built 1
read_modes
estimate_parasitics -placement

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
