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

set block [ord::get_db_block]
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
report_skew $report_dir/6_cts_skew.rpt
report_port_skew $report_dir/6_cts_port_skew.rpt
report_scan_inputs $report_dir/6_cts_scan_inputs.rpt
report_channels $report_dir/6_cts_channels.rpt
report_design_area > $report_dir/6_cts_area.rpt

save_stage 6_cts
