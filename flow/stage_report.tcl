# ----------------------------------------------------------------------------
# stage_report.tcl    Timing, clock tree and density of a stage
# ----------------------------------------------------------------------------

# Worst and total slack of every mode and corner
proc report_scenes {file} {
    set report [open $file w]
    puts $report [format "%-14s %-6s %10s %12s" scene check worst_ns total_ns]
    foreach scene [get_scenes] {
        foreach {check delay} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $delay] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e9}]
            puts $report [format "%-14s %-6s %10.3f %12.3f" [get_name $scene] $check $worst $total]
        }
    }
    close $report
}

# First clock gate or pad above a clock pin, through the tree's buffers
# and inverters, with the number of inversions on the way
proc clock_branch {iterm} {
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unconnected $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return [list [string map {\\ {}} [$inst getName]] $inversions]
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
    }
}

# Insertion delay of the core clock at its register and SRAM clock pins,
# latest rising arrival over the corners, grouped by the gate above them
proc report_insertion {file} {
    set report [open $file w]
    array set latest {}
    array set earliest {}
    array set count {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        # A falling-edge register sees the rising pad edge as a fall.
        lassign [clock_branch $iterm] branch inversions
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![info exists count($branch)]} {
            set count($branch) 0
            set latest($branch) -1e9
            set earliest($branch) 1e9
        }
        incr count($branch)
        set latest($branch) [expr {max($latest($branch), $arrival)}]
        set earliest($branch) [expr {min($earliest($branch), $early)}]
    }
    puts $report "clk_core insertion delay from the pad input, rising edge, derates included,"
    puts $report "latest and earliest over every mode and corner (ns)"
    puts $report ""
    puts $report [format "%-48s %6s %9s %9s" "branch (gate or pad above the pins)" pins earliest latest]
    set worst -1e9
    foreach branch [lsort [array names count]] {
        puts $report [format "%-48s %6d %9.3f %9.3f" $branch $count($branch) $earliest($branch) $latest($branch)]
        set worst [expr {max($worst, $latest($branch))}]
    }
    puts $report ""
    puts $report [format "latest insertion: %.3f ns (limit 3.5 ns)" $worst]
    close $report
    return $worst
}

# Skew of every clock in every scene
proc report_skew {file} {
    close [open $file w]
    foreach scene [get_scenes] {
        report_clock_skew -scenes $scene -digits 3 >> $file
    }
}

# Cell area over row area in each bank channel
proc report_channels {file} {
    set block [ord::get_db_block]
    set boxes [unit_boxes]
    set report [open $file w]
    puts $report [format "%-10s %12s %12s %8s" channel cells_um2 area_um2 density]
    foreach engine [engine_numbers] {
        lassign [dict get $boxes banks_$engine] x0 y0 x1 y1
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
        set box_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
        puts $report [format "%-10s %12.0f %12.0f %7.1f%%" banks_$engine $area $box_area [expr {100.0 * $area / $box_area}]]
    }
    close $report
}

# Clock arrival at the capture registers of each port against their mean
proc report_port_skew {file} {
    set report [open $file w]
    puts $report [format "%-10s %-6s %5s %9s %9s %9s %11s" port scene ends mean_ns min_ns max_ns from_mean_ns]
    foreach port {porta portb} {
        foreach scene {slow fast} {
            set ends [find_timing_paths -from [get_ports "${port}_frame ${port}_data*"] -scenes $scene \
                -path_delay min -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            set arrivals {}
            foreach path_end $ends {
                if {[get_name [$path_end target_clk]] eq "${port}_clk"} {
                    lappend arrivals [expr {[$path_end target_clk_delay] * 1e9}]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $report [format "%-10s %-6s %5d %9.3f %9.3f %9.3f %11.3f" $port $scene [llength $arrivals] \
                $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
        }
    }
    puts $report ""
    puts $report "window: 2% of the 10 ns period or 300 ps from the mean"
    close $report
}

# Hold paths from the scan inputs into their chains in shift mode
proc report_scan_inputs {file} {
    global scan_in_pads
    set ports {}
    foreach pad $scan_in_pads {
        regsub {^u_pad_(.*)_([0-9]+)$} $pad {\1[\2]} port
        lappend ports $port
    }
    set scan_pins [get_pins -hierarchical -filter "name == SCD" *]
    close [open $file w]
    foreach scene {shift_slow shift_fast} {
        report_checks -path_delay min -scenes $scene -from [get_ports $ports] -to $scan_pins \
            -group_path_count 4 -endpoint_path_count 1 -fields {slew capacitance} -digits 3 >> $file
    }
}
