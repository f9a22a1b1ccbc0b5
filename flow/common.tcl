# ----------------------------------------------------------------------------
# common.tcl    Loading and saving of layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

# Setup is timed and repaired at the slow corner. The fast corner gives
# the hold estimates.
proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc read_physical_libraries {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# read_sdc only warns where a query matches nothing. Here each pattern of
# every query must match, or the read stops with an error.
proc read_constraints {file} {
    set queries {get_cells get_clocks get_lib_cells get_nets get_pins get_ports}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args} {
                return $found
            }
            if {[llength $found] == 0} {
                error "QUERY $args matches nothing"
            }
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {[lindex $options end] ni {-filter -hsc} && ![string match -* $patterns]} {
                foreach pattern $patterns {
                    if {[llength [::loose_QUERY -quiet {*}$options $pattern]] == 0} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_constraints $::env(FUNC_SDC)
    set_wire_values
}

# Every sign-off mode at both corners. The functional mode keeps the
# scenes slow and fast of read_libraries. Behind the clock tree each mode
# reads its constraints with ::clock_tree_built set and times the tree.
set clock_tree_built 0

proc read_modes {} {
    set_mode func
    read_constraints $::env(FUNC_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    foreach mode {shift capture} {
        set_mode $mode
        read_constraints $::env([string toupper $mode]_SDC)
        if {[llength [get_scenes -modes $mode]] == 0} {
            define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
            define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
        }
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

proc load_clocked_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built 1
    read_modes
    set_wire_values
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}

# Engine numbers, from the ring SRAMs in the netlist
proc engine_numbers {} {
    global ring_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $ring_master
            && [regexp {u_engine\\?\[([0-9]+)\\?\]} [$inst getName] -> engine]} {
            lappend found $engine
        }
    }
    return [lsort -integer $found]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
