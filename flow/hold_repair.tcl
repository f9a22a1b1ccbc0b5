# ----------------------------------------------------------------------------
# hold_repair.tcl    Hold repair at the endpoints that miss
# ----------------------------------------------------------------------------

# Worst hold slack of each endpoint under the margin. Scan-data pins count
# only in shift, the one mode that selects them: functional and capture
# modes hold scan_en at 0, and the cell views check these pins in every
# mode, so a repair there would serve no path that carries data.
proc hold_misses {hold_margin {from {}}} {
    set start [expr {$from eq "" ? {} : [list -from $from]}]
    set ends [dict create]
    foreach scene [get_scenes] {
        set scene_name [get_name $scene]
        set shift [string match shift* $scene_name]
        foreach path [find_timing_paths -path_delay min -slack_max $hold_margin {*}$start -scenes $scene_name \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {!$shift && [get_property $pin lib_pin_name] eq $::scan_data_pin} {
                continue
            }
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
                dict set ends $name $slack
            }
        }
    }
    return $ends
}

# A delay cell goes on the pin of the endpoint that misses hold, so that no
# other load of the net, and no setup path that shares its stem, is slowed.
# Each round times the design again and adds one cell at each endpoint that
# still misses. An endpoint whose setup slack cannot take the cell is left
# and named. With start points given, only the paths from them are
# repaired.
proc repair_hold_at_endpoints {hold_margin setup_margin delay_cell rounds parasitics {from {}}} {
    set master [get_lib_cells */$delay_cell]
    set added 0
    set left {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [hold_misses $hold_margin $from]
        set inserted 0
        dict for {name slack} $ends {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || $name in $left} {
                continue
            }
            if {[get_property $pin slack_max] < $setup_margin} {
                lappend left $name
                continue
            }
            set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                          -buffer_name hold_end -net_name hold_end]
            incr inserted
        }
        incr added $inserted
        puts "hold repair: round $round, [dict size $ends] endpoints under $hold_margin ns, $inserted cells"
        if {$inserted == 0} {
            break
        }
        estimate_parasitics $parasitics
    }
    puts "hold repair: $added cells, [llength $left] endpoints left for want of setup slack"
    foreach name $left {
        puts "  left: $name"
    }
    return $added
}
