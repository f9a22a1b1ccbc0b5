# ----------------------------------------------------------------------------
# pdn.tcl    Core supply grid fed from the core supply pads
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
    -layers       {TopMetal1 TopMetal2} \
    -widths       $core_ring_width \
    -spacings     $core_ring_spacing \
    -core_offsets $core_ring_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 \
    -width $top1_strap_width -pitch $top1_strap_pitch -offset $top1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 \
    -width $top2_strap_width -pitch $top2_strap_pitch -offset $top2_strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The straps cover each SRAM whole, so that both of its Metal4 supply
# bands are crossed in either orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 \
    -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Pad links
# ----------------------------------------------------------------------------

# The ring is joined to the twelve core supply pads alone. The supply bus
# of the pad ring runs through every pad, so the ring's own pad option
# would tie it to the bus at each signal pad as well.
#
# A link leaves the pad on the layer of the pad's own pin and crosses the
# ring on the layer that the ring does not use on that side. Within a
# pad, the vss bus lies between the vdd bus and the core on TopMetal1, so
# a vdd link on the north and south sides starts on TopMetal2 and drops to
# TopMetal1 beyond the pad edge.

set tech [ord::get_db_tech]

foreach side {west east north south} {
    foreach name $pad_order($side) {
        set pad_side($name) $side
    }
}

# Box of a pad's side, from depths measured from the pad's outer edge and
# offsets along the pad row from the pad centre
proc pad_box {inst side depth0 depth1 along0 along1} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set d0 [dbu $depth0]
    set d1 [dbu $depth1]
    set a0 [dbu $along0]
    set a1 [dbu $along1]
    switch $side {
        west  { set centre [expr {($y0 + $y1) / 2}]; return [list [expr {$x0 + $d0}] [expr {$centre + $a0}] [expr {$x0 + $d1}] [expr {$centre + $a1}]] }
        east  { set centre [expr {($y0 + $y1) / 2}]; return [list [expr {$x1 - $d1}] [expr {$centre + $a0}] [expr {$x1 - $d0}] [expr {$centre + $a1}]] }
        north { set centre [expr {($x0 + $x1) / 2}]; return [list [expr {$centre + $a0}] [expr {$y1 - $d1}] [expr {$centre + $a1}] [expr {$y1 - $d0}]] }
        south { set centre [expr {($x0 + $x1) / 2}]; return [list [expr {$centre + $a0}] [expr {$y0 + $d0}] [expr {$centre + $a1}] [expr {$y0 + $d1}]] }
    }
}

# Depths of a net's ring wire on one side, seen from a pad on that side
proc ring_depths {net inst side} {
    set core [[ord::get_db_block] getCoreArea]
    set layer [expr {$side in {west east} ? "TopMetal1" : "TopMetal2"}]
    set pad [$inst getBBox]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer || [$sbox getWireShapeType] ne "RING"} {
                continue
            }
            switch $side {
                west  { set hit [expr {[$sbox xMax] <= [$core xMin] && [$sbox yMax] >= [$pad yMax] && [$sbox yMin] <= [$pad yMin]}]
                        set depths [list [expr {[$sbox xMin] - [$pad xMin]}] [expr {[$sbox xMax] - [$pad xMin]}]] }
                east  { set hit [expr {[$sbox xMin] >= [$core xMax] && [$sbox yMax] >= [$pad yMax] && [$sbox yMin] <= [$pad yMin]}]
                        set depths [list [expr {[$pad xMax] - [$sbox xMax]}] [expr {[$pad xMax] - [$sbox xMin]}]] }
                north { set hit [expr {[$sbox yMin] >= [$core yMax] && [$sbox xMax] >= [$pad xMax] && [$sbox xMin] <= [$pad xMin]}]
                        set depths [list [expr {[$pad yMax] - [$sbox yMax]}] [expr {[$pad yMax] - [$sbox yMin]}]] }
                south { set hit [expr {[$sbox yMax] <= [$core yMin] && [$sbox xMax] >= [$pad xMax] && [$sbox xMin] <= [$pad xMin]}]
                        set depths [list [expr {[$sbox yMin] - [$pad yMin]}] [expr {[$sbox yMax] - [$pad yMin]}]] }
            }
            if {$hit} {
                return [list [microns [lindex $depths 0]] [microns [lindex $depths 1]]]
            }
        }
    }
    error "no [$net getName] ring wire on the $side side beside [$inst getName]"
}

proc add_metal {swire layer box} {
    lassign $box x0 y0 x1 y1
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

# TopVia2 cuts over a box, at the pitch of cut and spacing
proc add_top2_vias {swire box} {
    lassign $box x0 y0 x1 y1
    set via [[ord::get_db_tech] findVia TopVia2EWNS]
    set margin [dbu 0.95]
    set pitch [dbu 1.96]
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

set half [expr {$pad_link_width / 2.0}]
set link_report [open $report_dir/pad_links.rpt w]
foreach {master net_name pin_depth} {sg13g2_IOPadVdd VDD 141.5 sg13g2_IOPadVss VSS 160.0} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set side $pad_side([$inst getName])
        lassign [ring_depths $net $inst $side] ring0 ring1

        if {$side in {west east}} {
            add_metal $swire TopMetal2 [pad_box $inst $side $pin_depth $ring1 -$half $half]
            if {$net_name eq "VSS"} {
                add_top2_vias $swire [pad_box $inst $side $pin_depth 178.0 -$half $half]
            }
        } elseif {$net_name eq "VSS"} {
            add_metal $swire TopMetal1 [pad_box $inst $side $pin_depth $ring1 -$half $half]
        } else {
            set drop [expr {$pad_depth + $pad_link_drop}]
            add_metal $swire TopMetal2 [pad_box $inst $side $pin_depth $drop -$half $half]
            add_top2_vias $swire [pad_box $inst $side $pad_depth $drop -$half $half]
            add_metal $swire TopMetal1 [pad_box $inst $side $pad_depth $ring1 -$half $half]
        }
        add_top2_vias $swire [pad_box $inst $side $ring0 $ring1 -$half $half]
        puts $link_report [format "%-16s %-4s %-6s ring at %.2f to %.2f um from the pad edge" \
            [$inst getName] $net_name $side $ring0 $ring1]
    }
}
close $link_report

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Each supply net gets a pin on the bond opening of its own pads, where
# the supply enters the chip.
foreach {master net_name pin_name} {
    sg13g2_IOPadVdd    VDD   vdd
    sg13g2_IOPadVss    VSS   vss
    sg13g2_IOPadIOVdd  IOVDD iovdd
    sg13g2_IOPadIOVss  IOVSS iovss
} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        lassign [pad_box $inst $pad_side([$inst getName]) 0.0 3.0 -35.0 35.0] x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer TopMetal2] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
}

# pdngen finds the grid cut off from the pads until the links are drawn,
# so the grid is checked here again.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
