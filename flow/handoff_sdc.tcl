# ----------------------------------------------------------------------------
# handoff_sdc.tcl    Constraints of the routed chip in one grade
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set grade $::env(HANDOFF_GRADE)
set handoff_dir $::env(HANDOFF_DIR)

read_libraries
read_db $flow_dir/final.odb
set clock_tree_built 1
read_modes

foreach mode {func shift capture} {
    write_sdc -mode $mode $handoff_dir/${design}_${grade}_$mode.sdc
}
