# ----------------------------------------------------------------------------
# global_place.tcl    Global placement of the scan netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Ports sit on the pad pins that they connect
place_io_terminals u_pad_*/pad

# Each tied pin gets a tie cell of its own beside it
repair_tie_fanout -separation $tie_separation $tie_low_master/L_LO
repair_tie_fanout -separation $tie_separation $tie_high_master/L_HI
global_connect

global_placement -timing_driven -routability_driven -density $place_density

save_stage 4_global_place
