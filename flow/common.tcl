# ----------------------------------------------------------------------------
# common.tcl    Loading and saving of layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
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

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    read_sdc $::env(FUNC_SDC)
    set_wire_values
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
