# ----------------------------------------------------------------------------
# report_clock.tcl    Clock groups and hold cells of a routed layout
# ----------------------------------------------------------------------------

# One corner in each session, so that arrivals are that corner's alone.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CLOCK_LAYOUT)

set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

report_clock_groups $::env(CLOCK_REPORT) $::env(CLOCK_CORNER)
report_hold_cells $::env(CLOCK_REPORT).hold
report_setup_path_hold_cells $::env(CLOCK_REPORT).setup 100

# A raised plan is the bad input of this check.
set plan [expr {[dict get $sram_offset_plan $::env(CLOCK_CORNER)] + [expr {[info exists ::env(CLOCK_PLAN_RAISE)] ? $::env(CLOCK_PLAN_RAISE) : 0}]}]
set below [report_sram_timing $::env(CLOCK_REPORT).sram "$::env(CLOCK_CORNER), extracted wires" [get_scenes] $plan]
if {$below > 0} {
    puts "FAIL SRAM clock offsets: $below SRAMs below the plan of $plan ns at $::env(CLOCK_CORNER)"
    exit 1
}
