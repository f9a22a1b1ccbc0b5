# ----------------------------------------------------------------------------
# eco_spares.tcl    Metal-only ECO on the spare cells of a release
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_libraries
read_db $::env(ECO_START_DB)
set clock_tree_built 1
read_modes
set_wire_values

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The new registers take the clock and reset of the register of the
# synchronized frame select, unless the patch names another register.
set clock_reference         {u_core.u_regs.cs_n_last*}
set reset_reference         {u_core.u_regs.cs_n_last*}
set max_fanout              8

# A taken spare flop's leaf joins a tap: a net of the needed clock's tree
# that drives leaf buffers. Its added wire and the leaf's input (2.45 fF)
# must keep the tap's other loads within 20 ps at the slow corner, a tenth
# of the tree's skew limit. With the slow corner's delay per fF of each
# driver and 0.183 fF per um of Metal3, that bounds the wire by the driver.
set tap_reach [dict create \
    sg13g2_buf_2     30.0 \
    sg13g2_buf_4     70.0 \
    sg13g2_buf_8    160.0 \
    sg13g2_buf_16   330.0 \
    sg13g2_slgcp_1    9.0]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# ----------------------------------------------------------------------------
# Base layers before the change
# ----------------------------------------------------------------------------

proc base_layers {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $places]
}

set start_places [base_layers]

# ----------------------------------------------------------------------------
# Clock branch and reset tree
# ----------------------------------------------------------------------------

proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Root of a buffer tree, from one of its nets upwards
proc tree_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Every net of a buffer tree, from its root downwards
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The nearest net of a tree, by its driver, with room for one more load
proc nearest_net {nets inst accept} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [load_count $net] >= $::max_fanout || ![{*}$accept $net]} {
            continue
        }
        set d [distance $driver $inst]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no net with room near [$inst getName]"
    }
    return $best
}

# A clock leaf drives registers alone
proc register_leaf {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc any_net {net} {
    return 1
}

# A tap drives at least one leaf buffer.
proc drives_leaves {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [register_leaf $output]} {
                return 1
            }
        }
    }
    return 0
}

# Wire that a new load at a pin adds to a net, taken as the distance to
# the nearest pin of the net, in um
proc added_wire {net iterm} {
    set here [$iterm getBBox]
    set shortest ""
    foreach other [$net getITerms] {
        set box [$other getBBox]
        set distance [expr {abs([$box xCenter] - [$here xCenter]) + abs([$box yCenter] - [$here yCenter])}]
        if {$shortest eq "" || $distance < $shortest} {
            set shortest $distance
        }
    }
    return [microns $shortest]
}

# Nearest tap of a tree, from a pin, with a free load and within the reach
# of its driver
proc nearest_tap {nets iterm} {
    set best ""
    set nearest ""
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [load_count $net] >= $::max_fanout || ![drives_leaves $net]} {
            continue
        }
        set wire [added_wire $net $iterm]
        set master [[$driver getMaster] getName]
        if {$nearest eq "" || $wire < [lindex $nearest 1]} {
            set nearest [list $net $wire $master]
        }
        if {![dict exists $::tap_reach $master] || $wire > [dict get $::tap_reach $master]} {
            continue
        }
        if {$best eq "" || $wire < [lindex $best 1]} {
            set best [list $net $wire $master]
        }
    }
    if {$best eq ""} {
        set where [expr {$nearest eq "" ? "none has a free load" : [format "the nearest, %s of a %s, is %.0f um away" \
            [[lindex $nearest 0] getName] [lindex $nearest 2] [lindex $nearest 1]]}]
        error "eco: no tap within reach of [[$iterm getInst] getName], $where"
    }
    return $best
}

proc clock_tree_of {reference} {
    set inst [find_inst $reference]
    return [tree_nets [tree_root [[$inst findITerm CLK] getNet]]]
}

set clock_nets [clock_tree_of $clock_reference]
set reset_inst [find_inst $reset_reference]
set reset_nets [tree_nets [tree_root [[$reset_inst findITerm RESET_B] getNet]]]
puts "eco: clock branch [[lindex $clock_nets 0] getName] with [llength $clock_nets] nets,\
      reset tree [[lindex $reset_nets 0] getName] with [llength $reset_nets] nets"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

global_route -start_incremental

set taken {}
set touched_nets {}

proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare cell $name"
    }
    # Spare gates are held against resizing and removal until taken.
    if {$inst ni $::taken} {
        $inst setDoNotTouch 0
        lappend ::taken $inst
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_output {inst_name pin net_name} {
    set iterm [[spare $inst_name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: $inst_name/$pin is connected already"
    }
    set net [odb::dbNet_create $::block $net_name]
    $iterm connect $net
    lappend ::touched_nets $net_name
}

# A spare input leaves its tie net for the patch's net.
proc eco_input {inst_name pin net_name} {
    set iterm [[spare $inst_name] findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
        set tie [net_driver $tie_net]
        if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            error "eco: $inst_name/$pin is not tied"
        }
        $iterm disconnect
        lappend ::touched_nets [$tie_net getName]
    }
    $iterm connect [find_net $net_name]
    lappend ::touched_nets $net_name
}

proc eco_reconnect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend ::touched_nets [$old_net getName] $net_name
    puts "eco: $inst_name/$pin from [$old_net getName] to $net_name"
}

# A spare flop keeps its own leaf buffer, whose input leaves its tie net
# for the nearest tap in the clock tree of the reference register, so that
# the flop gets the depth of the registers around it. Only that flop's
# clock starts.
proc eco_clock {inst_name {reference ""}} {
    set inst [spare $inst_name]
    set leaf [$::block findInst ${inst_name}_leaf]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || $clock_net eq "NULL" || [[$leaf findITerm X] getNet] ne $clock_net
            || [load_count $clock_net] != 1} {
        error "eco: $inst_name is not clocked by a leaf ${inst_name}_leaf of its own"
    }
    set input [$leaf findITerm A]
    set tie_net [$input getNet]
    set tie [expr {$tie_net eq "NULL" ? "" : [net_driver $tie_net]}]
    if {$tie eq "" || ![string match sg13g2_tielo* [[$tie getMaster] getName]]} {
        error "eco: ${inst_name}_leaf/A is not tied low, so the flop is in use already"
    }

    set nets [expr {$reference eq "" ? $::clock_nets : [clock_tree_of $reference]}]
    lassign [nearest_tap $nets $input] tap wire master
    $leaf setDoNotTouch 0
    $input disconnect
    $input connect $tap
    $leaf setDoNotTouch 1
    lappend ::touched_nets [$tie_net getName] [$tap getName]
    puts [format "eco: %s on tap %s of %s (%s, %d loads), %.1f um of added wire, reach %.0f um" \
        [$leaf getName] [$tap getName] [[net_driver $tap] getName] $master [load_count $tap] $wire \
        [dict get $::tap_reach $master]]
}

proc eco_reset {inst_name pin} {
    set inst [spare $inst_name]
    set net [nearest_net $::reset_nets $inst any_net]
    eco_input $inst_name $pin [$net getName]
    puts "eco: $inst_name/$pin on reset net [$net getName] of [[net_driver $net] getName],\
          [format %.0f [microns [distance [net_driver $net] $inst]]] um"
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Base layers after the change
# ----------------------------------------------------------------------------

# Only connections may change: every cell keeps its master, place and
# orientation.
if {[base_layers] ne $start_places} {
    error "eco: the base layers changed"
}
foreach inst $taken {
    set box [$inst getBBox]
    puts "eco: took [$inst getName] [[$inst getMaster] getName] at [microns [$box xMin]] [microns [$box yMin]]"
}
puts "eco: [llength $taken] spare cells taken, no cell added, removed or moved"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set rerouted {}
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets rerouted: $rerouted"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

detailed_route \
    -output_drc           $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_signal_layer \
    -verbose              1

# Bridges on the upper layers mend an antenna fault without a cell.
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $routed_antenna_margin -jumper_only
    detailed_route \
        -output_drc           $report_dir/eco_route_drc.rpt \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer    $max_signal_layer \
        -verbose              1
    set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
}
puts "antenna violations: $antenna_count"

if {[base_layers] ne $start_places} {
    error "eco: routing changed the base layers"
}

save_stage 7_eco

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $report_dir/eco_route_scenes.rpt
foreach inst $taken {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            report_checks -through $pin -format full_clock_expanded -fields {slew cap} -digits 3 \
                >> $report_dir/eco_route_paths.rpt
            report_checks -through $pin -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 \
                >> $report_dir/eco_route_paths.rpt
        }
    }
}
