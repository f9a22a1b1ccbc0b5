# ----------------------------------------------------------------------------
# logic_netlist.tcl    Netlists of a stage for simulation and proof
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# Bond pads, pad fillers and corners have no counterpart in the RTL and
# no simulation model.
set physical [concat $bond_pad $pad_corner $pad_fillers]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $flow_dir/${stage}_logic.v

# The scan outputs are tied low in the RTL and driven by the chains here,
# so the proof leaves them out on both sides. The reference drops their
# pads, which nothing reads there, so they go here too.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        odb::dbBTerm_destroy $bterm
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
}

# The proof compares pads as boxes, so a constant on the scan_en port
# would stop at its pad. Instead the scan enable of every scan flop is
# tied low here, which is the functional mode that the proof covers. The
# clock gates keep their test enable from the pad, as in the RTL.
set scan_masters {}
foreach plain [array names scan_twin] {
    lappend scan_masters $scan_twin($plain)
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_master] equiv_scan_enable_tie]
set low [odb::dbNet_create $block equiv_scan_enable_low]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set enable [$inst findITerm $scan_enable_pin]
        [$enable getNet] setDoNotTouch 0
        $inst setDoNotTouch 0
        $enable disconnect
        $enable connect $low
    }
}

write_verilog $flow_dir/${stage}_equiv.v
