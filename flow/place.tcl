# ----------------------------------------------------------------------------
# place.tcl    Scan stitching, repair and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]

load_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
global_connect

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation $tie_separation $tie_low_master/L_LO
repair_tie_fanout -separation $tie_separation $tie_high_master/L_HI
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold waits for the clock tree, and into the SRAMs it is only reported
# here. The setup repair pads the hold ends that its own moves make
# worse, so its hold margin is set far below any slack, which keeps that
# to a few ends.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -hold_margin $setup_repair_hold_margin
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

report_design_area > $report_dir/place_area.rpt

# ----------------------------------------------------------------------------
# Units against their boxes
# ----------------------------------------------------------------------------

set unit_report [open $report_dir/place_units.rpt w]
puts $unit_report [format "%-12s %9s %8s %9s %9s   %s" unit registers inside centre_x centre_y "box (um)"]
dict for {unit box} [unit_boxes] {
    lassign $box x0 y0 x1 y1
    set registers [unit_registers $unit]
    set inside 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr inside
        }
    }
    set count [expr {max(1, [llength $registers])}]
    puts $unit_report [format "%-12s %9d %7.0f%% %9.0f %9.0f   %.0f %.0f %.0f %.0f" $unit [llength $registers] \
        [expr {100.0 * $inside / $count}] [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
close $unit_report

save_stage 5_place
