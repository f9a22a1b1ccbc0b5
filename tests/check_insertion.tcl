# ----------------------------------------------------------------------------
# check_insertion.tcl    Core clock insertion delay per clock gate
# ----------------------------------------------------------------------------

# Latest allowed arrival of clk_core at a register or SRAM clock pin, from
# the clk_core port through the pad (ns)
set insertion_limit 3.5

set clock_name      clk_core
set clock_gate_cell sg13g2_slgcp_1
set clock_pad       u_pad_clk_core

proc give_up {reason} {
    if {[info exists ::report_file]} {
        set report [open $::report_file w]
        puts $report "FAIL insertion_delay: $reason"
        close $report
    }
    puts "FAIL insertion_delay: $reason"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_LAYOUT CHECK_SPEF CHECK_REPORT SLOW_LIBS LEF_FILES FUNC_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "environment variable $name is not set"
    }
}
set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]
foreach file [concat $::env(CHECK_LAYOUT) $::env(CHECK_SPEF) $::env(FUNC_SDC) $::env(SLOW_LIBS) $::env(LEF_FILES)] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Slow corner, functional mode, routed parasitics
# ----------------------------------------------------------------------------

if {[catch {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(CHECK_LAYOUT)
    # Constraints are read as behind the clock tree in the flow.
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
} message]} {
    give_up "cannot load the design: [lindex [split $message \n] 0]"
}

# Drivers without parasitics, so that a clock net missing from the SPEF
# stops the check instead of timing as a bare wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}

if {[llength [get_clocks -quiet $clock_name]] == 0} {
    give_up "$::env(FUNC_SDC) defines no clock $clock_name"
}
if {[llength [get_cells -quiet $clock_pad]] == 0} {
    give_up "no clock pad $clock_pad in $::env(CHECK_LAYOUT)"
}

# ----------------------------------------------------------------------------
# Clock gate above each pin
# ----------------------------------------------------------------------------

proc carries_clock {pin} {
    return [expr {$::clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

# Walk from a clock pin up the tree, through buffers, muxes and register
# clock gates, to the pad. The group of a pin is its topmost gate, the block
# gate at the root, or ungated. Results are kept per net, because every pin
# of a leaf net has the same group.
proc gate_above {pin} {
    set path {}
    set gate ""
    set topmost ""
    while {$gate eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "[get_full_name $pin] is on no net"
        }
        set net_name [get_full_name $net]
        if {[info exists ::gate_of($net_name)]} {
            set gate $::gate_of($net_name)
            if {$gate eq "ungated" && $topmost ne ""} {
                set gate $topmost
            }
            break
        }
        lappend path $net_name
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "net $net_name has [llength $driver] drivers"
        }
        if {[dict exists $::unannotated [get_full_name $driver]]} {
            error "clock net $net_name has no parasitics in $::env(CHECK_SPEF)"
        }
        set cell [get_property $driver instance]
        if {[get_full_name $cell] eq $::clock_pad} {
            set gate [expr {$topmost eq "" ? "ungated" : $topmost}]
        } else {
            if {[get_property $cell ref_name] eq $::clock_gate_cell} {
                set topmost [get_full_name $cell]
            }
            set pin ""
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                if {[carries_clock $input]} {
                    set pin $input
                    break
                }
            }
            if {$pin eq ""} {
                error "no input of [get_full_name $cell] carries $::clock_name"
            }
        }
        if {[llength $path] > 64} {
            error "no gate or pad within 64 levels above [get_full_name $pin]"
        }
    }
    foreach net_name $path {
        set ::gate_of($net_name) $gate
    }
    return $gate
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# A pin sees the rising pad edge either as a rise or, behind an odd number
# of inversions, as a fall. The other transition follows the falling pad
# edge half a period later, so the earlier of the two is taken.
set pins {}
set srams 0
set latest_pin ""
set latest -1e9
if {[catch {
    # The register query also returns scan lockup latches that the port
    # clocks drive, so each pin must carry clk_core itself.
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[carries_clock $pin] && [get_property [get_property $pin instance] ref_name] ne $clock_gate_cell} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no register or SRAM clock pin on $clock_name"
    }

    foreach pin $pins {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            error "no arrival at [get_full_name $pin]"
        }
        set arrival [expr {min($rise, $fall)}]
        set gate [gate_above $pin]
        if {![info exists count($gate)]} {
            set count($gate) 0
            set low($gate) 1e9
            set high($gate) -1e9
        }
        incr count($gate)
        set low($gate) [expr {min($low($gate), $arrival)}]
        set high($gate) [expr {max($high($gate), $arrival)}]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            incr srams
        }
    }
} message]} {
    give_up [lindex [split $message \n] 0]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set over 0
set lines {}
lappend lines "$clock_name arrival at register and SRAM clock pins, slow corner, functional mode"
lappend lines "from the $clock_name port through $clock_pad, derates and routed parasitics included (ns)"
lappend lines ""
lappend lines [format "%-12s %s" Layout $::env(CHECK_LAYOUT)]
lappend lines [format "%-12s %s" Parasitics $::env(CHECK_SPEF)]
lappend lines [format "%-12s %d (%d SRAM)" "Clock pins" [llength $pins] $srams]
lappend lines ""
lappend lines [format "%-44s %6s %9s %9s" "clock gate" pins min max]
foreach gate [lsort [array names count]] {
    set mark ""
    if {$high($gate) > $insertion_limit} {
        set mark "  over"
        incr over
    }
    lappend lines [format "%-44s %6d %9.3f %9.3f%s" $gate $count($gate) $low($gate) $high($gate) $mark]
}
lappend lines ""
lappend lines "Latest pin: $latest_pin"

set verdict [expr {$over ? "FAIL" : "PASS"}]
set summary [format "%s insertion_delay latest %.3f ns, limit %.1f ns, %d gate groups, %d over" \
    $verdict $latest $insertion_limit [array size count] $over]
lappend lines "" $summary

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$over ? 1 : 0}]
