# ----------------------------------------------------------------------------
# eco_spares_fix.tcl    Last timing round of the spare-cell ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_libraries
read_db $flow_dir/7_eco.odb
set clock_tree_built 1
read_modes
set_wire_values

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A hold miss on a changed net takes a free spare buffer of the nearest
# cluster in front of its endpoint. A setup miss has no such remedy and
# stops the stage.
set spare_pattern           {spare_*}
set spare_delay_master      sg13g2_buf_2
set hold_margin             [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set max_rounds              3

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# ----------------------------------------------------------------------------
# Changed nets and free spares
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is tied when a tie cell drives it, or a spare flop's own leaf
# buffer whose input is tied.
proc tie_driven {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return 1
    }
    if {[string match $::spare_pattern [$inst getName]] && [string match *_leaf [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        return [expr {$input ne "NULL" && [tie_driven $input]}]
    }
    return 0
}

proc tied_off {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && $net ne "NULL" && ![tie_driven $net]} {
            return 0
        }
    }
    return 1
}

# Spares in use are the ECO's cells; their pins mark the changed paths.
set used_spares {}
set free_buffers {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || [string match *_leaf [$inst getName]]
            || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    if {![tied_off $inst]} {
        lappend used_spares $inst
    } elseif {[[$inst getMaster] getName] eq $spare_delay_master} {
        lappend free_buffers $inst
    }
}
puts "eco fix: [llength $used_spares] spare cells in use, [llength $free_buffers] free spare buffers"

# Endpoints of the paths through the ECO's cells
proc changed_endpoints {} {
    set endpoints {}
    foreach inst $::used_spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend endpoints [$load getInst] [[$load getMTerm] getName]
                    }
                }
            }
        }
        foreach pin {D} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend endpoints $inst $pin
            }
        }
    }
    set unique {}
    foreach {inst pin} $endpoints {
        if {[lsearch -exact $unique [list $inst $pin]] < 0} {
            lappend unique [list $inst $pin]
        }
    }
    return [concat {*}$unique]
}

# Worst slack of a pin over every mode and corner, empty where untimed
proc worst_slack {inst pin delay} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_$delay]
    if {$slack eq "" || $slack > 1e20 || $slack eq "INF"} {
        return ""
    }
    return $slack
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set added_nets {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set misses {}
    foreach {inst pin} [changed_endpoints] {
        set setup [worst_slack $inst $pin max]
        set hold [worst_slack $inst $pin min]
        puts "eco fix: round $round [$inst getName]/$pin setup $setup hold $hold"
        if {$setup ne "" && $setup < 0} {
            error "eco fix: setup miss at [$inst getName]/$pin ($setup ns), which spare buffers cannot mend"
        }
        if {$hold ne "" && $hold < $hold_margin} {
            lappend misses $inst $pin
        }
    }
    if {[llength $misses] == 0} {
        puts "eco fix: round $round found no violation"
        break
    }
    global_route -start_incremental
    foreach {inst pin} $misses {
        if {[llength $free_buffers] == 0} {
            error "eco fix: no free spare buffer left"
        }
        set best ""
        foreach buffer $free_buffers {
            lassign [centre $buffer] x1 y1
            lassign [centre $inst] x2 y2
            set d [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
            if {$best eq "" || $d < $best_distance} {
                set best $buffer
                set best_distance $d
            }
        }
        set free_buffers [lsearch -all -inline -not -exact $free_buffers $best]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set new_net [odb::dbNet_create $block "eco_fix_[$best getName]_X"]
        $best setDoNotTouch 0
        foreach buffer_pin [$best getITerms] {
            if {[$buffer_pin isInputSignal] && [$buffer_pin getNet] ne "NULL"} {
                set tie_net [$buffer_pin getNet]
                $buffer_pin disconnect
                $buffer_pin connect $net
                lappend added_nets [$tie_net getName]
            }
        }
        [$best findITerm X] connect $new_net
        $iterm disconnect
        $iterm connect $new_net
        lappend used_spares $best
        lappend added_nets [$net getName] [$new_net getName]
        puts "eco fix: [$best getName] in front of [$inst getName]/$pin, [format %.0f [microns $best_distance]] um"
    }
    foreach name [lsort -unique $added_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc           $report_dir/eco_fix_drc.rpt \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer    $max_signal_layer \
        -verbose              1
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
if {$round > $max_rounds} {
    error "eco fix: violations remain after $max_rounds rounds"
}
puts "eco fix: [llength [lsort -unique $added_nets]] nets rerouted in this stage"

set antenna_count [check_antennas -report_file $report_dir/eco_fix_antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "eco fix: antenna violations after the last round"
}

# The finish stage reads the stage before it by this name.
save_stage 7_hold_eco
report_scenes $report_dir/eco_fix_scenes.rpt
