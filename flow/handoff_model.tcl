# ----------------------------------------------------------------------------
# handoff_model.tcl    Timing model of the routed chip at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set grade $::env(HANDOFF_GRADE)
set handoff_dir $::env(HANDOFF_DIR)

# Only the views of this corner are read, because a session with several
# corners writes the slow clock-to-output into the fast model as well.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

set clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

read_spef $handoff_dir/${design}_$corner.spef

set model $handoff_dir/${design}_${grade}_$corner.lib
write_timing_model -library_name ${design}_${grade}_$corner -cell_name $design $model

# ----------------------------------------------------------------------------
# Pad supply
# ----------------------------------------------------------------------------

# The model gives every supply the nominal voltage of the corner, which is
# the core's. IOVDD is set to the value of the corner's pad library.
set pad_supply ""
foreach lib $::env(HANDOFF_LIBS) {
    set file [open $lib]
    regexp -nocase {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $file] -> pad_supply
    close $file
}
if {$pad_supply eq ""} {
    error "no pad supply voltage in the libraries of $corner"
}

set file [open $model]
set text [read $file]
close $file
set pad_map [format {voltage_map("IOVDD", %.2f)} $pad_supply]
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text $pad_map text]} {
    error "$model: no voltage map of IOVDD"
}
set file [open $model w]
puts -nonewline $file $text
close $file
