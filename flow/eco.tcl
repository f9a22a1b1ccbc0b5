# ----------------------------------------------------------------------------
# eco.tcl    Functional ECO on the routed database of release 2.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_libraries
read_db $::env(ECO_START_DB)
set clock_tree_built 1
read_modes
set_wire_values

set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Fill comes out so that the new cells find free sites. It goes back in
# below, with the same names wherever the sites stayed empty.
remove_fillers
global_route -start_incremental

set new_cells {}
set touched_nets {}
set emptied_nets {}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::touched_nets $name
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_connect {inst_name pin net_name} {
    set net [eco_find_net $net_name]
    [[$::block findInst $inst_name] findITerm $pin] connect $net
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
    $iterm connect [eco_find_net $net_name]
    lappend ::touched_nets [$old_net getName]
    lappend ::emptied_nets $old_net
    puts "eco: $inst_name/$pin from [$old_net getName] to $net_name"
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A gate whose output net lost its last load goes, and with it the antenna
# diodes on that net, and then the gates that fed only it.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# Nets are followed by name, since a net may come up again after its
# driver went.
set swept {}
set queue {}
foreach net $emptied_nets {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend queue [$input_net getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $swept] swept: $swept"

global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the cells on its nets, and only the
# new cells move in legalization. A buffer that the patch puts on a start
# net starts at that net's driver instead.
proc driver_centre {inst} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc neighbour_centre {inst} {
    if {[string match $::eco_buffer_pattern [$inst getName]]} {
        return [driver_centre $inst]
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set eco_buffer_pattern eco_buffer_*
set unplaced $new_cells
while {[llength $unplaced]} {
    set left {}
    foreach inst $unplaced {
        set centre [neighbour_centre $inst]
        if {$centre eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} {
        error "eco: [llength $left] new cells have no placed neighbour"
    }
    set unplaced $left
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    set box [$inst getBBox]
    puts "eco: [$inst getName] [[$inst getMaster] getName] at [microns [$box xMin]] [microns [$box yMin]]"
}

filler_placement $filler_cells
global_connect
check_placement -verbose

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

set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "antenna violations: $antenna_count"

save_stage 7_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $report_dir/eco_route_scenes.rpt
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -format full_clock_expanded -fields {slew cap} -digits 3 \
                >> $report_dir/eco_route_paths.rpt
        }
    }
}
