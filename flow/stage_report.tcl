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

# Block gate above a clock pin: register clock gates hang below the block
# gates, so the walk goes on through every gate whose own clock comes from
# another gate. Returns the branch and the inversions on the way.
proc gate_group {iterm} {
    set block [ord::get_db_block]
    lassign [clock_branch $iterm] branch inversions
    while {1} {
        set inst [$block findInst $branch]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            break
        }
        lassign [clock_branch [$inst findITerm CLK]] above more
        set above_inst [$block findInst $above]
        if {$above_inst eq "NULL" || [[$above_inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            break
        }
        set branch $above
        incr inversions $more
    }
    return [list $branch $inversions]
}

# Insertion delay of the core clock at its register and SRAM clock pins,
# latest rising arrival over the corners, grouped by the gate above them
proc report_insertion {file} {
    set report [open $file w]
    array set latest {}
    array set earliest {}
    array set count {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        # Spare flops on their tied leaves carry no clock.
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        # A falling-edge register sees the rising pad edge as a fall.
        lassign [gate_group $iterm] branch inversions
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
    puts $report [format "%-48s %6s %9s %9s" "block gate or pad above the pins" pins earliest latest]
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

# Latest arrival of the active clock edge at each register and SRAM clock
# pin of clk_core and of the clocks behind the test clock selects, over the
# scenes loaded, grouped by the gate above. Returns a dict of branch to a
# list of {arrival pin edge}, where edge is that of the pad.
proc clock_group_arrivals {} {
    set groups [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        # Spare flops on their tied leaves carry no clock.
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        # The active edge: rising at a flop, falling at a lockup latch, and
        # the pad's falling edge reaches a falling-edge flop through an
        # inverter of the tree.
        lassign [gate_group $iterm] branch inversions
        if {[[[$iterm getInst] getMaster] isBlock]} {
            append branch " SRAMs"
        }
        set edge [expr {[[$iterm getMTerm] getName] eq "GATE_N" ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_$edge]
        if {($edge eq "fall") != ($inversions % 2 == 1)} {
            set clock [lindex [get_property $pin clocks] 0]
            set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
        }
        set active [expr {($edge eq "fall") != ($inversions % 2 == 1) ? "fall" : "rise"}]
        dict lappend groups $branch [list $arrival [get_full_name $pin] $active]
    }
    return $groups
}

# Latency range and skew of each gate group, the skew across groups, and
# the sinks at both ends. With several corners loaded the latest arrival
# is that of the slowest, so run one session for each corner.
proc report_clock_groups {file label} {
    set report [open $file w]
    set groups [clock_group_arrivals]
    set domains {}
    dict for {branch sinks} $groups {
        set domain [clock_group_domain $branch]
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    foreach domain [lsort $domains] {
        if {$domain eq "core"} {
            puts $report "clk_core latency by gate group, $label (ns)"
        } else {
            puts $report "Latency of the functional clock behind $domain by gate group, $label (ns)"
        }
        puts $report [format "%-44s %6s %8s %8s %8s" group pins earliest latest skew]
        set all {}
        dict for {branch sinks} $groups {
            if {[clock_group_domain $branch] ne $domain} {
                continue
            }
            set sorted [lsort -real -index 0 $sinks]
            set low [lindex $sorted 0 0]
            set high [lindex $sorted end 0]
            puts $report [format "%-44s %6d %8.3f %8.3f %8.3f" $branch [llength $sinks] \
                $low $high [expr {$high - $low}]]
            lappend all {*}$sinks
        }
        set sorted [lsort -real -index 0 $all]
        set low [lindex $sorted 0 0]
        set high [lindex $sorted end 0]
        puts $report [format "%-44s %6d %8.3f %8.3f %8.3f" "all groups" [llength $sorted] \
            $low $high [expr {$high - $low}]]
        set rising [lsearch -all -inline -index 2 $sorted rise]
        if {[llength $rising] < [llength $sorted]} {
            set low [lindex $rising 0 0]
            set high [lindex $rising end 0]
            puts $report [format "%-44s %6d %8.3f %8.3f %8.3f" "all groups, rising pad edge only" \
                [llength $rising] $low $high [expr {$high - $low}]]
        }
        puts $report "earliest sinks"
        foreach sink [lrange $sorted 0 4] {
            puts $report [format "  %8.3f  %s" [lindex $sink 0] [lindex $sink 1]]
        }
        puts $report "latest sinks"
        foreach sink [lrange $sorted end-4 end] {
            puts $report [format "  %8.3f  %s" [lindex $sink 0] [lindex $sink 1]]
        }
        puts $report ""
    }
    close $report
}

# The test clock select above a gate group, or core where the group hangs
# from the core root alone, found by walking up through the gates above it
proc clock_group_domain {branch} {
    set inst [[ord::get_db_block] findInst $branch]
    while {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set clock_input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock_input $iterm
            }
        }
        if {$clock_input eq ""} {
            return core
        }
        set parent [lindex [clock_branch $clock_input] 0]
        set inst [[ord::get_db_block] findInst $parent]
    }
    return core
}

# Endpoint class of a hold cell: the first pin behind it that is not a
# buffer input
proc hold_cell_class {inst} {
    set visited 0
    while {$visited < 50} {
        incr visited
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} {
            return unconnected
        }
        set next ""
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                set next $load
                break
            }
        }
        if {$next eq ""} {
            return port
        }
        set load_inst [$next getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock]} {
            return sram
        }
        set name [string map {\\ {}} [$load_inst getName]]
        if {![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_dlygate*} [$master getName]]} {
            if {[[$next getMTerm] getName] eq $::scan_data_pin} {
                return scan_data
            }
            if {[regexp {u_rx_[ab]\.(frame_q|data_q)} $name]} {
                return port_capture
            }
            return other
        }
        set inst $load_inst
    }
    return other
}

# Hold cells of the layout by endpoint class, counted by name prefix
proc report_hold_cells {file} {
    set counts [dict create sram 0 port_capture 0 scan_data 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [hold_cell_class $inst]
        }
    }
    set report [open $file w]
    puts $report [format "%-14s %6s" class cells]
    set total 0
    dict for {class count} $counts {
        puts $report [format "%-14s %6d" $class $count]
        incr total $count
    }
    puts $report [format "%-14s %6d" total $total]
    close $report
}

# ----------------------------------------------------------------------------
# SRAM clock offsets and the slack on both sides of each SRAM
# ----------------------------------------------------------------------------

# Mean latency of the registers behind each block gate
proc gate_group_means {} {
    set means [dict create]
    dict for {branch sinks} [clock_group_arrivals] {
        set sum 0.0
        set count 0
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 0]}]
            incr count
        }
        if {$count > 0} {
            dict set means $branch [expr {$sum / $count}]
        }
    }
    return $means
}

proc worst_path {direction pins delay scene} {
    return [lindex [find_timing_paths -$direction $pins -path_delay $delay -scenes $scene] 0]
}

# Clock network delays of a timing report, launch first
proc report_latencies {text} {
    set latencies {}
    foreach {match delay} [regexp -all -inline -line {^\s+([-\d.]+)\s+[-\d.]+\s+clock network delay} $text] {
        lappend latencies $delay
    }
    return $latencies
}

proc path_slack {path} {
    return [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
}

# For each SRAM in each functional scene: the mean latency of its gate
# group's registers against its own clock arrival, the worst hold path
# into it (launch and capture latency, clock-to-output, library hold
# time), the worst setup slack into its address, data and control pins,
# and the worst setup slack of the read paths from it.
proc report_sram_timing {file label {scenes {}} {plan ""}} {
    global ring_master bank_master
    if {$scenes eq ""} {
        set scenes [get_scenes -modes func]
    }
    set means [gate_group_means]
    set report [open $file w]
    puts $report "SRAM clock offsets and slack, $label (ns)"
    if {$plan ne ""} {
        puts $report [format "Offset planned at this corner: at least %.2f ns" $plan]
    }
    puts $report [format "%-28s %-5s %6s %6s %6s   %6s %6s %6s %6s %7s   %-20s %6s" \
        sram scene clock group offset launch clk_q hold slack capture "setup addr/data/ctl" read]
    set below 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [list $ring_master $bank_master]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        lassign [gate_group [$inst findITerm A_CLK]] branch
        set inputs {}
        set groups {}
        foreach patterns {{?_ADDR*} {?_DIN* ?_BM*} {?_MEN ?_WEN ?_REN}} {
            set pins {}
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet $name/$pattern]
            }
            lappend groups $pins
            lappend inputs {*}$pins
        }
        foreach scene $scenes {
            # Clock latency of the SRAM, from its worst read path
            with_output_to_variable text {
                report_checks -path_delay max -through [get_pins -quiet $name/?_DOUT*] -scenes $scene -digits 3
            }
            set clock [lindex [report_latencies $text] 0]
            set mean [expr {[dict exists $means $branch] ? [dict get $means $branch] : $clock}]

            # Worst hold path into the SRAM
            with_output_to_variable text {
                report_checks -path_delay min -to $inputs -scenes $scene -digits 3
            }
            lassign [report_latencies $text] launch capture
            set clock_to_q -
            regexp -line {^\s+([-\d.]+)\s+[-\d.]+ [v^] \S+/Q } $text -> clock_to_q
            set hold_time -
            regexp -line {^\s+([-\d.]+)\s+[-\d.]+\s+library hold time} $text -> hold_time
            set hold [worst_path to $inputs min $scene]
            set read [worst_path through [get_pins -quiet $name/?_DOUT*] max $scene]

            set setups {}
            foreach pins $groups {
                lappend setups [path_slack [worst_path to $pins max $scene]]
            }
            puts $report [format "%-28s %-5s %6.3f %6.3f %6.3f   %6.3f %6s %6s %6s %7.3f   %-20s %6s" \
                [regsub {^u_core\.u_(engine\[\d\])\.u_(\w+)\..*$} $name {\1.\2}] [get_name $scene] \
                $clock $mean [expr {$mean - $clock}] $launch $clock_to_q $hold_time [path_slack $hold] $capture \
                [join $setups /] [path_slack $read]]
            if {$plan ne "" && $mean - $clock < $plan} {
                incr below
            }
        }
    }
    if {$plan ne ""} {
        puts $report [expr {$below ? "$below SRAMs below the planned offset" : "every SRAM at or above the planned offset"}]
    }
    close $report
    return $below
}

# ----------------------------------------------------------------------------
# Hold cells on the worst setup paths
# ----------------------------------------------------------------------------

proc report_setup_path_hold_cells {file count} {
    set report [open $file w]
    puts $report "Hold cells on the $count worst setup paths, one path per endpoint (ns)"
    set cells {}
    set listed 0
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[incr listed] > $count} {
            break
        }
        set holds {}
        foreach point [get_property $path points] {
            set name [lindex [split [get_full_name [get_property $point pin]] /] 0]
            if {[string match hold* $name] && $name ni $holds} {
                lappend holds $name
            }
        }
        lappend cells {*}$holds
        puts $report [format "%7.3f  %s -> %s  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $holds]
    }
    set cells [lsort -unique $cells]
    puts $report "hold cells on these paths: [llength $cells]"
    close $report
    return [llength $cells]
}
