# ----------------------------------------------------------------------------
# finish.tcl    Final database, DEF and netlists of the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $flow_dir/7_hold_eco.odb

check_placement -verbose

write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# The netlist of the hand-off keeps the antenna diodes, which have a pin,
# and leaves out the filler cells, which have none.
write_verilog -remove_cells $filler_cells $flow_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $flow_dir/final_pg.v
