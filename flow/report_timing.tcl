# ----------------------------------------------------------------------------
# report_timing.tcl    Timing of the placed design in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set sdc $::env([string toupper $mode]_SDC)
set stage 5_place

read_libraries
read_db $flow_dir/$stage.odb
read_sdc $sdc
set_wire_values

# Slow corner with 5% on-chip variation on cells and wires. Clocks are
# still ideal before the clock tree is built.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
estimate_parasitics -placement

set prefix $report_dir/${stage}_$mode

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 3 > ${prefix}_hold.rpt

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
report_checks -path_delay max -from $srams -group_path_count 12 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > ${prefix}_sram_read.rpt
report_checks -path_delay max -to $srams -group_path_count 12 -endpoint_path_count 1 \
    -digits 3 > ${prefix}_sram_write.rpt
report_checks -path_delay min -to $srams -group_path_count 12 -endpoint_path_count 1 \
    -digits 3 > ${prefix}_sram_hold.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

set summary [open ${prefix}_summary.rpt w]
puts $summary "mode $mode, slow corner, derates 0.95 and 1.05, ideal clocks, placement parasitics"
puts $summary [format "%-28s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-28s %10.3f ns" "total negative setup slack" [sta::total_negative_slack -max]]
puts $summary [format "%-28s %10.3f ns" "worst hold slack" [sta::worst_slack -min]]
puts $summary [format "%-28s %10.3f ns" "total negative hold slack" [sta::total_negative_slack -min]]
close $summary
