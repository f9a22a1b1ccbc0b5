# ----------------------------------------------------------------------------
# route.tcl    Global route, antenna repair, fill and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

load_clocked_stage 6_cts

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

global_route -congestion_report_file $report_dir/7_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $report_dir/7_global_route_scenes.rpt

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -hold_margin $setup_repair_hold_margin
repair_hold_at_endpoints $route_hold_margin $hold_endpoint_setup $hold_delay_cell $hold_rounds -global_routing
repair_hold_at_endpoints $port_hold_margin $hold_endpoint_setup $hold_delay_cell $hold_rounds -global_routing [all_inputs]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin -hold_missed_only
detailed_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_scenes $report_dir/7_global_route_repaired_scenes.rpt

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -verbose              1

# The router cures antennas up to the rule's limit. Bridges on the
# detailed routes then take every ratio below the margin, since the rows
# are filled and leave no room for diodes, and the route is finished again.
repair_antennas $antenna_diode -ratio_margin $routed_antenna_margin -jumper_only
detailed_route \
    -output_drc           $report_dir/7_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -verbose              1

set antenna_count [check_antennas -report_file $report_dir/7_route_antenna.rpt]
puts "antenna violations: $antenna_count"

# The router's patches are lost once parasitics are extracted, so the
# routed design is written first.
save_stage 7_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $report_dir/7_route_scenes.rpt
report_insertion $report_dir/7_route_insertion.rpt
report_skew $report_dir/7_route_skew.rpt
report_port_skew $report_dir/7_route_port_skew.rpt
report_scan_inputs $report_dir/7_route_scan_inputs.rpt
