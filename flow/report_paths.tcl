# ----------------------------------------------------------------------------
# report_paths.tcl    Worst functional setup paths sorted by cause
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(PATH_STAGE)
set count $::env(PATH_COUNT)

# Functional mode alone, with the tree's clocks once it is built
read_libraries
read_db $flow_dir/$stage.odb
set clock_tree_built [expr {$stage ne "5_place"}]
read_constraints $::env(FUNC_SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_wire_values
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    read_spef $::env(PATH_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Path measures
# ----------------------------------------------------------------------------

proc pin_place {pin} {
    set name [get_full_name $pin]
    set parts [split $name /]
    if {[llength $parts] < 2} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            return {}
        }
        set box [$bterm getBBox]
    } else {
        set inst [$::block findInst [join [lrange $parts 0 end-1] /]]
        if {$inst eq "NULL"} {
            return {}
        }
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_cell {pin} {
    set parts [split [get_full_name $pin] /]
    if {[llength $parts] < 2} {
        return ""
    }
    return [join [lrange $parts 0 end-1] /]
}

proc is_port {pin} {
    return [expr {[llength [split [get_full_name $pin] /]] < 2}]
}

proc master_of {cell} {
    set inst [$::block findInst $cell]
    return [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
}

proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    regsub {^u_core\.} $name {} name
    set parts [split $name .]
    if {[llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Clock arrival at a register's clock pin, read from a path that it starts
proc launch_arrival {cell} {
    set paths [find_timing_paths -path_delay max -corner slow -from [get_cells $cell] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
}

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint
# ----------------------------------------------------------------------------

# A path counts by distance above 600 um of wire, a third of the core's
# width, and by skew where its capture clock comes 150 ps before launch.
set wire_bound 600.0
set skew_bound 0.15
set sram_masters [list $ring_master $bank_master]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$count - 1}]]

set rows {}
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]

    # Logic depth: cells on the path other than buffers, inverters and
    # delay cells; wire: Manhattan length from each pin to the next cell's
    set depth 0
    set wire 0.0
    set previous {}
    set previous_cell ""
    foreach point $points {
        set pin [get_property $point pin]
        set cell [pin_cell $pin]
        set place [pin_place $pin]
        if {$cell ne $previous_cell && $place ne {} && $previous ne {}} {
            set wire [expr {$wire + [microns [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]]}]
        }
        if {$cell ne $previous_cell && $cell ne ""} {
            set master [master_of $cell]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] && [get_property $pin direction] eq "input"} {
                incr depth
            }
        }
        if {$place ne {}} {
            set previous $place
        }
        set previous_cell $cell
    }

    # Skew: capture clock arrival less launch clock arrival
    set skew 0.0
    if {$clock_tree_built && ![is_port $start] && ![is_port $end]} {
        set launch [get_property [lindex $points 0] arrival]
        set capture [launch_arrival [pin_cell $end]]
        if {$capture ne ""} {
            set skew [expr {$capture - $launch}]
        }
    }

    set start_cell [pin_cell $start]
    set end_cell [pin_cell $end]
    if {[is_port $start] || [is_port $end]} {
        set class port
    } elseif {[master_of $start_cell] in $sram_masters || [master_of $end_cell] in $sram_masters} {
        set class sram
    } elseif {$skew < -$skew_bound} {
        set class skew
    } elseif {$wire > $wire_bound} {
        set class distance
    } else {
        set class depth
    }
    lappend rows [list [get_property $path slack] $class $depth $wire $skew \
        [get_full_name $start] [get_full_name $end] [unit_of $start] [unit_of $end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_dir/${stage}_path_classes.rpt w]
puts $report "$count worst functional setup paths at the slow corner, $stage, one per endpoint"
puts $report "classes: port (a pad or port at an end), sram (an SRAM pin at an end),\
    skew (capture clock over $skew_bound ns before launch), distance (over $wire_bound um of wire), depth (the rest)"
puts $report ""
puts $report [format "%-9s %6s %9s %9s %9s" class paths worst_ns depth wire_um]
foreach class {port sram skew distance depth} {
    set members [lsearch -all -inline -index 1 $rows $class]
    if {[llength $members] == 0} {
        puts $report [format "%-9s %6d %9s %9s %9s" $class 0 - - -]
        continue
    }
    set worst [lindex [lsort -real -index 0 $members] 0 0]
    set depths [lmap row $members {lindex $row 2}]
    set wires [lmap row $members {lindex $row 3}]
    puts $report [format "%-9s %6d %9.3f %9.1f %9.0f" $class [llength $members] $worst \
        [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}] \
        [expr {[tcl::mathop::+ {*}$wires] / double([llength $wires])}]]
}
puts $report ""
puts $report [format "%8s %-9s %5s %7s %7s  %-28s %-28s  %s -> %s" slack class depth wire skew from_unit to_unit start end]
foreach row $rows {
    lassign $row slack class depth wire skew start end from_unit to_unit
    puts $report [format "%8.3f %-9s %5d %7.0f %7.3f  %-28s %-28s  %s -> %s" $slack $class $depth $wire $skew \
        $from_unit $to_unit $start $end]
}
close $report
puts "path classes: $report_dir/${stage}_path_classes.rpt"
