# ----------------------------------------------------------------------------
# place.tcl    Scan stitching, repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# scan_en and test_mode are held by case analysis, so their nets are
# buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation $tie_separation $tie_low_master/L_LO
repair_tie_fanout -separation $tie_separation $tie_high_master/L_HI
global_connect

detailed_placement
check_placement -verbose

report_design_area > $report_dir/place_area.rpt

save_stage 5_place
