# ----------------------------------------------------------------------------
# report_timing.tcl    Timing of the placed design in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set stage 5_place

read_libraries
read_db $flow_dir/$stage.odb
read_constraints $::env([string toupper $mode]_SDC)
set_wire_values

# Clocks are still ideal before the clock tree is built. Derates and
# uncertainties come from the constraints.
estimate_parasitics -placement

set prefix $report_dir/${stage}_$mode
set fields {slew capacitance fanout}

proc cells_matching {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields $fields -digits 3 > ${prefix}_setup.rpt

foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -format end > ${prefix}_hold_${corner}_ends.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -fields $fields -digits 3 > ${prefix}_hold_$corner.rpt
}

# ----------------------------------------------------------------------------
# SRAM paths and the histogram loop
# ----------------------------------------------------------------------------

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]

report_checks -path_delay max -corner slow -from $srams -group_path_count 12 -endpoint_path_count 1 \
    -fields $fields -digits 3 > ${prefix}_sram_read.rpt
report_checks -path_delay max -corner slow -to $srams -group_path_count 12 -endpoint_path_count 1 \
    -digits 3 > ${prefix}_sram_write.rpt

# The one-cycle loop of each bank runs from its S3 and S4 registers
# through the address compare and the saturating increment back to S4.
set loop_starts [cells_matching {u_bank_(even|odd)\.s[34]_}]
set loop_ends [cells_matching {u_bank_(even|odd)\.s4_data}]
report_checks -path_delay max -corner slow -from $loop_starts -to $loop_ends \
    -group_path_count 8 -endpoint_path_count 1 -fields $fields -digits 3 > ${prefix}_bank_loop.rpt

# Hold into the SRAM input pins, counted by macro and corner
set hold_report [open ${prefix}_sram_hold.rpt w]
puts $hold_report "Hold slack at the SRAM input pins, ideal clocks, placement parasitics"
puts $hold_report ""
puts $hold_report [format "%-44s %-5s %6s %8s %10s %10s" instance corner pins failing worst_ns deficit_ns]
foreach corner {fast slow} {
    foreach sram $srams {
        set ends [find_timing_paths -path_delay min -corner $corner -to $sram \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set failing 0
        set worst 1e9
        set deficit 0.0
        foreach path_end $ends {
            set slack [expr {[$path_end slack] * 1e9}]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0.0} {
                incr failing
                set deficit [expr {$deficit - $slack}]
            }
        }
        puts $hold_report [format "%-44s %-5s %6d %8d %10.3f %10.3f" [get_full_name $sram] $corner \
            [llength $ends] $failing $worst $deficit]
    }
}
close $hold_report

report_checks -path_delay min -corner slow -to $srams -group_path_count 12 -endpoint_path_count 1 \
    -fields $fields -digits 3 > ${prefix}_sram_hold_paths.rpt

# ----------------------------------------------------------------------------
# Clock gates on the core clock root
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set root_net [[[$block findInst $core_clock_pad] findITerm p2c] getNet]
array set root_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        incr root_loads([[[$iterm getInst] getMaster] getName])
    }
}
set root_report [open ${prefix}_clock_root.rpt w]
puts $root_report "Loads of the clk_core pad net [$root_net getName] before the clock tree"
puts $root_report ""
puts $root_report [format "%-24s %6s" cell loads]
set gates 0
foreach master [lsort [array names root_loads]] {
    puts $root_report [format "%-24s %6d" $master $root_loads($master)]
    if {[string match *lgcp* $master]} {
        incr gates $root_loads($master)
    }
}
puts $root_report ""
puts $root_report "clock gates on the root: $gates"
close $root_report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

set summary [open ${prefix}_summary.rpt w]
puts $summary "mode $mode, ideal clocks, placement parasitics, derates and uncertainties of the constraints"
foreach {label delay corner} {setup max slow hold min fast hold min slow} {
    set scene [sta::find_corner $corner]
    set worst [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e9}]
    puts $summary [format "%-6s %-5s  worst %9.3f ns  total %10.3f ns" $label $corner $worst $total]
}
puts $summary "clock gates on the clk_core root: $gates"
close $summary
