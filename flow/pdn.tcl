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

# The bond pad of a supply pad abuts that pad's supply pins, so it joins
# the supply net. Its pin is a signal pin, which global_connect passes by.
foreach inst [$block getInsts] {
    if {[regexp {^IO_BOND_u_pad_(vdd|vss|iovdd|iovss)_} [$inst getName] -> supply]} {
        set iterm [$inst findITerm pad]
        $iterm connect [$block findNet [string toupper $supply]]
        $iterm setSpecial
    }
}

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
# A link leaves the pad on the layer of the pad's own pin. The vdd ring is
# the outer one, so a vss link crosses it on the layer that the ring does
# not use on that side. Within a pad, the vss bus lies between the vdd bus
# and the core on TopMetal1, so a vdd link starts on TopMetal2.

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

# TopVia2 cuts over a box, at the pitch of cut and spacing. A cut is left
# out near the net's own TopVia2 arrays, which pdngen puts where a strap
# inside the link meets the ring.
proc add_top2_vias {swire box} {
    lassign $box x0 y0 x1 y1
    set via [[ord::get_db_tech] findVia TopVia2EWNS]
    set margin [dbu 0.95]
    set pitch [dbu 1.96]
    set clearance [dbu 1.6]
    set taken {}
    foreach other [[$swire getNet] getSWires] {
        foreach sbox [$other getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set definition [$sbox getTechVia]
            if {$definition eq "NULL"} {
                set definition [$sbox getBlockVia]
            }
            if {[[$definition getTopLayer] getName] eq "TopMetal2"} {
                lappend taken [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
                                    [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]]
            }
        }
    }
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
            set free 1
            foreach area $taken {
                lassign $area ax0 ay0 ax1 ay1
                if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
        }
    }
}

# Widest span along the pad row, as offsets from the pad centre, that is
# clear of the other supply net's wires on one layer between two depths.
# The straps of both nets run through the ring to its outer edge, so a
# link of full width can land on a strap of the other net there.
proc link_span {inst side other layer depth0 depth1} {
    global pad_link_width
    set clearance [dbu 2.0]
    set half_pad [dbu 38.0]
    lassign [pad_box $inst $side $depth0 $depth1 -40.0 40.0] bx0 by0 bx1 by1
    set box [$inst getBBox]
    set along_x [expr {$side in {north south}}]
    set centre [expr {$along_x ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set blocked {}
    foreach swire [$other getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set definition [$sbox getTechVia]
                if {$definition eq "NULL"} {
                    set definition [$sbox getBlockVia]
                }
                set layers [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            if {$layer ni $layers || [$sbox xMax] < $bx0 || [$sbox xMin] > $bx1
                || [$sbox yMax] < $by0 || [$sbox yMin] > $by1} {
                continue
            }
            if {$along_x} {
                lappend blocked [list [expr {[$sbox xMin] - $centre - $clearance}] [expr {[$sbox xMax] - $centre + $clearance}]]
            } else {
                lappend blocked [list [expr {[$sbox yMin] - $centre - $clearance}] [expr {[$sbox yMax] - $centre + $clearance}]]
            }
        }
    }
    set best {0 0}
    set start [expr {-$half_pad}]
    foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $half_pad $half_pad]]] {
        lassign $interval low high
        set low [expr {min($low, $half_pad)}]
        if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lassign $best low high
    set width [expr {min($high - $low, [dbu $pad_link_width])}]
    if {$width < [dbu 10.0]} {
        error "no room for a supply link at [$inst getName]"
    }
    set middle [expr {($low + $high) / 2}]
    return [list [microns [expr {$middle - $width / 2}]] [microns [expr {$middle + $width / 2}]]]
}

set link_report [open $report_dir/pad_links.rpt w]
foreach {master net_name other_name pin_depth} {sg13g2_IOPadVdd VDD VSS 141.5 sg13g2_IOPadVss VSS VDD 160.0} {
    set net [$block findNet $net_name]
    set other [$block findNet $other_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set side $pad_side([$inst getName])
        lassign [ring_depths $net $inst $side] ring0 ring1

        # West and east: TopMetal2 across the TopMetal1 ring. North and
        # south: vdd stays on TopMetal2 up to its own outer ring, and vss
        # runs on TopMetal1 under the vdd ring to the inner one.
        if {$side in {west east} || $net_name eq "VDD"} {
            set layer TopMetal2
        } else {
            set layer TopMetal1
        }
        lassign [link_span $inst $side $other $layer $pad_depth $ring1] along0 along1
        add_metal $swire $layer [pad_box $inst $side $pin_depth $ring1 $along0 $along1]
        if {$side in {west east} && $net_name eq "VSS"} {
            add_top2_vias $swire [pad_box $inst $side $pin_depth 178.0 $along0 $along1]
        }
        if {$side in {west east} || $net_name eq "VSS"} {
            add_top2_vias $swire [pad_box $inst $side $ring0 $ring1 $along0 $along1]
        }
        puts $link_report [format "%-16s %-4s %-6s %-9s ring at %.2f to %.2f um from the pad edge, link %.2f to %.2f um along" \
            [$inst getName] $net_name $side $layer $ring0 $ring1 $along0 $along1]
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
