# ----------------------------------------------------------------------------
# floorplan.tcl    Die, pad ring, SRAM stacks and rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set ring_width [microns [[$db findMaster $ring_master] getWidth]]
set side_for_stacks [expr {2.0 * $ring_width + $min_stack_gap}]
if {$core_side < $side_for_stacks} {
    error [format "core side %.2f um leaves no gap between the stacks (%.2f um needed)" $core_side $side_for_stacks]
}
if {abs($core_side / $core_step - round($core_side / $core_step)) > 1e-6} {
    error "core side $core_side um is not a whole number of core steps"
}

# The core corner sits on a whole number of sites and rows from the die
# origin, and the die is a whole number of microns wide, so that the pad
# rows fill without a gap. The core is then off centre by under a micron.
set core_low [expr {ceil(($io_offset + $pad_depth + $pad_to_core) / $core_step) * $core_step}]
set core_high [expr {$core_low + $core_side}]
set die_side [expr {ceil($core_high + $core_low)}]

set size_report [open $report_dir/floorplan_size.rpt w]
puts $size_report [format "%-34s %12.0f um2" "standard cells, netlist" $cell_area]
puts $size_report [format "%-34s %12.0f um2" "macros" $macro_area]
puts $size_report [format "%-34s %12.2f um" "core side" $core_side]
puts $size_report [format "%-34s %12.2f um" "core side for the stacks" $side_for_stacks]
puts $size_report [format "%-34s %12.2f um" "die side" $die_side]
puts $size_report [format "%-34s %12.1f %%" "utilization of the netlist" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $size_report

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high] \
    -site      CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Tracks follow the cells' pin grid: vertical ones on the site edges,
# horizontal ones midway between two rows of the 0.42 um pitch.
set x_offset [expr {fmod($core_low, $track_x_pitch)}]
set y_offset [expr {fmod($core_low + $track_y_pitch / 2.0, $track_y_pitch)}]
foreach layer $signal_layers {
    make_tracks $layer \
        -x_pitch $track_x_pitch -x_offset $x_offset \
        -y_pitch $track_y_pitch -y_offset $y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

foreach side {west east north south} {
    foreach name $pad_order($side) {
        if {[$block findInst $name] eq "NULL"} {
            error "pad instance $name is missing from the netlist"
        }
    }
}

# The platform's pad views have no corner site, so both sites are made
# here: a micron of pad row, and the corner square.
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth

make_io_sites \
    -horizontal_site pad_site \
    -vertical_site   pad_site \
    -corner_site     pad_corner_site \
    -offset          $io_offset

place_pads -row IO_WEST  $pad_order(west)
place_pads -row IO_EAST  $pad_order(east)
place_pads -row IO_NORTH $pad_order(north)
place_pads -row IO_SOUTH $pad_order(south)

place_corners $pad_corner

foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    place_io_fill -row $row {*}$pad_fillers
}

foreach pad [concat $pad_order(west) $pad_order(east) $pad_order(north) $pad_order(south)] {
    place_bondpad -bond $bond_pad -offset $bond_pad_offset $pad
}

remove_io_rows

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------

proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set ring_height [microns [[$db findMaster $ring_master] getHeight]]
set bank_width  [microns [[$db findMaster $bank_master] getWidth]]
set bank_height [microns [[$db findMaster $bank_master] getHeight]]
set channel_height [expr {$channel_rows * $row_height}]

set stack_report [open $report_dir/floorplan_stacks.rpt w]
puts $stack_report [format "%-40s %-6s %10s %10s %10s %10s" instance orient x0 y0 x1 y1]

foreach engine [engine_numbers] {
    if {![info exists stack_corner($engine)]} {
        error "engine $engine has no stack corner"
    }
    lassign [split $stack_corner($engine) _] vertical horizontal

    set ring [find_macro $ring_master "u_engine\\\[$engine\\\].*u_ring"]
    set even [find_macro $bank_master "u_engine\\\[$engine\\\].*u_bank_even"]
    set odd  [find_macro $bank_master "u_engine\\\[$engine\\\].*u_bank_odd"]

    # Stacks stand flush with the core edges in their corner.
    if {$horizontal eq "west"} {
        set ring_x $core_low
        set bank_x $core_low
    } else {
        set ring_x [snap_down [expr {$core_high - $ring_width}] $core_low $site_width]
        set bank_x [snap_down [expr {$core_high - $bank_width}] $core_low $site_width]
    }

    # North stacks: even bank R0 (pins down), channel, odd bank MX (pins
    # up), ring R0 (pins down, toward the core centre). South stacks are
    # the mirror image.
    if {$vertical eq "north"} {
        set even_y [snap_down [expr {$core_high - $bank_height}] $core_low $row_height]
        set channel_low [expr {$even_y - $channel_height}]
        set odd_y [snap_down [expr {$channel_low - $bank_height}] $core_low $row_height]
        set ring_y [snap_down [expr {$odd_y - $bank_to_ring - $ring_height}] $core_low $row_height]
        set orient(even) R0
        set orient(odd)  MX
        set orient(ring) R0
        set mouth_y [expr {$ring_y - $mouth_depth}]
        set channel_y0 [expr {$odd_y + $bank_height}]
        set channel_y1 $even_y
    } else {
        set even_y $core_low
        set channel_low [snap_up [expr {$even_y + $bank_height}] $core_low $row_height]
        set odd_y [expr {$channel_low + $channel_height}]
        set ring_y [snap_up [expr {$odd_y + $bank_height + $bank_to_ring}] $core_low $row_height]
        set orient(even) MX
        set orient(odd)  R0
        set orient(ring) MX
        set mouth_y [expr {$ring_y + $ring_height}]
        set channel_y0 [expr {$even_y + $bank_height}]
        set channel_y1 $odd_y
    }

    foreach {kind inst x y} [list even $even $bank_x $even_y odd $odd $bank_x $odd_y ring $ring $ring_x $ring_y] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient($kind) -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts $stack_report [format "%-40s %-6s %10.2f %10.2f %10.2f %10.2f" \
            [string map {\\ {}} [$inst getName]] $orient($kind) \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    # Channel mouth, at the open end of the channel toward the gap
    if {$horizontal eq "west"} {
        set mouth_x0 [expr {$bank_x + $bank_width - $mouth_depth}]
        set mouth_x1 [expr {$bank_x + $bank_width + $mouth_depth}]
    } else {
        set mouth_x0 [expr {$bank_x - $mouth_depth}]
        set mouth_x1 [expr {$bank_x + $mouth_depth}]
    }
    create_blockage -region [list $mouth_x0 $channel_y0 $mouth_x1 $channel_y1] -max_density $mouth_density

    set stack_y($vertical) $mouth_y
    incr stacks_on($vertical)
    puts $stack_report [format "channel of engine %s: %.2f um" $engine [expr {$channel_y1 - $channel_y0}]]
}

# Mouths of the north and south gaps, each between two stacks
set gap_x0 [expr {$core_low + $ring_width}]
set gap_x1 [expr {$core_high - $ring_width}]
foreach vertical {north south} {
    if {![info exists stacks_on($vertical)] || $stacks_on($vertical) != 2} {
        error "the $vertical side holds no gap between two stacks"
    }
    create_blockage -region [list $gap_x0 $stack_y($vertical) $gap_x1 [expr {$stack_y($vertical) + $mouth_depth}]] \
        -max_density $mouth_density
}
puts $stack_report [format "gap between stacks: %.2f um" [expr {$gap_x1 - $gap_x0}]]
close $stack_report

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
