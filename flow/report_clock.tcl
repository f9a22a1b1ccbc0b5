# ----------------------------------------------------------------------------
# report_clock.tcl    Clock groups and hold cells of a routed layout
# ----------------------------------------------------------------------------

# One corner in each session, so that arrivals are that corner's alone.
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
