# ----------------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only ECOs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        error "spares: the block already holds [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Every input is tied low, and so is the flop's clock pin until the clock
# tree stage gives the flop a leaf buffer of its own. The flop stays
# cleared, and it has a tie cell of its own, so that taking it into an ECO
# leaves the ties of the gates alone.
set tie_master [$db findMaster $tie_low_master]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Each of the two rows of a cluster is a sequence of {kind master name}
# entries. A cell takes all its inputs from the tie cell ahead of it, and
# a new tie cell starts where the last would pass the fanout limit.
set gate_row {}
set flop_row {}
set tie_count 0
foreach row_kind {gates flops} {
    set loads_on_tie $max_fanout
    set entries {}
    foreach name $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        if {[is_flop $master] != ($row_kind eq "flops")} {
            continue
        }
        set inputs [llength [input_pins $master]]
        if {$inputs > $max_fanout} {
            error "spares: $name has more inputs than one tie cell may drive"
        }
        if {$loads_on_tie + $inputs > $max_fanout} {
            lappend entries [list tie $tie_master tie_$tie_count]
            incr tie_count
            set loads_on_tie 0
        }
        incr loads_on_tie $inputs
        lappend entries [list cell $master [string map {sg13g2_ {}} $name]]
    }
    if {$row_kind eq "gates"} {
        set gate_row $entries
    } else {
        set flop_row $entries
    }
}

proc row_width {entries} {
    set width 0
    foreach entry $entries {
        incr width [[lindex $entry 1] getWidth]
    }
    return $width
}

set cluster_width [expr {max([row_width $gate_row], [row_width $flop_row])}]

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

# Macros with their halos, from the instance halo or the floorplan's
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        set margins [lrepeat 4 [dbu $macro_halo]]
    } else {
        set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins left bottom right top
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                           [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}

# Free spans of every row height, as {y_low y_high orient {x0 x1 ...}
# site_origin}
proc subtract_span {spans cut0 cut1} {
    set kept {}
    foreach {x0 x1} $spans {
        if {$cut1 <= $x0 || $cut0 >= $x1} {
            lappend kept $x0 $x1
            continue
        }
        if {$cut0 > $x0} {
            lappend kept $x0 $cut0
        }
        if {$cut1 < $x1} {
            lappend kept $cut1 $x1
        }
    }
    return $kept
}

set site [[lindex [$block getRows] 0] getSpacing]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend row_spans($y) [$box xMin] [$box xMax]
    set row_top($y) [$box yMax]
    set row_origin($y) [expr {[info exists row_origin($y)] ? min($row_origin($y), [$box xMin]) : [$box xMin]}]
    set row_orient($y) [$row getOrient]
}
set levels {}
foreach y [lsort -integer [array names row_spans]] {
    set spans [lsort -integer -stride 2 -index 0 $row_spans($y)]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < $row_top($y) && $y1 > $y} {
            set spans [subtract_span $spans $x0 $x1]
        }
    }
    lappend levels [list $y $row_top($y) $row_orient($y) $spans $row_origin($y)]
}

# A cluster takes two abutting rows. Its reference point is the middle of
# its span on the boundary between them, and these are the ranges of that
# point.
set sites {}
for {set index 0} {$index < [llength $levels] - 1} {incr index} {
    lassign [lindex $levels $index] low_y boundary low_orient low_spans
    lassign [lindex $levels [expr {$index + 1}]] high_y - - high_spans
    if {$high_y != $boundary} {
        continue
    }
    set ranges {}
    set half [expr {$cluster_width / 2}]
    foreach {a0 a1} $low_spans {
        foreach {b0 b1} $high_spans {
            set x0 [expr {max($a0, $b0) + $half}]
            set x1 [expr {min($a1, $b1) - $half}]
            if {$x0 <= $x1} {
                lappend ranges $x0 $x1
            }
        }
    }
    if {[llength $ranges]} {
        lappend sites [list $boundary $index $ranges]
    }
}
if {[llength $sites] == 0} {
    error "spares: no two abutting rows hold a cluster of [microns $cluster_width] um"
}

# Nearest cluster point to a point, as {x y level}
proc nearest_site {x y} {
    set best {}
    set best_distance {}
    foreach site $::sites {
        lassign $site boundary level ranges
        set dy [expr {double($boundary - $y)}]
        if {$best_distance ne {} && abs($dy) >= $best_distance} {
            continue
        }
        foreach {x0 x1} $ranges {
            set sx [expr {round(min(max($x, $x0), $x1))}]
            set distance [expr {hypot($sx - $x, $dy)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best_distance $distance
                set best [list $sx $boundary $level]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Coverage samples
# ----------------------------------------------------------------------------

# Samples lie on the middle line of every row, every sample step and at
# the ends of each free span. The distance to the nearest cluster changes
# by at most one micron per micron, so a sample stands for the row around
# it within half the step along the row and half a row across it. The
# plan covers the samples within the reach less the margin, which holds
# that error and the shift of a cluster in legalization.
proc row_samples {step} {
    set samples {}
    foreach level $::levels {
        lassign $level y0 y1 - spans
        set y [expr {($y0 + $y1) / 2}]
        foreach {x0 x1} $spans {
            for {set x $x0} {$x < $x1} {incr x $step} {
                lappend samples $x $y
            }
            lappend samples $x1 $y
        }
    }
    return $samples
}

set samples [row_samples [dbu 8.0]]
set radius [dbu [expr {$spare_reach - $spare_margin}]]

# Distance and index of the nearest kept point of every sample
proc cover_all {} {
    set ::nearest_distance {}
    set ::nearest_point {}
    foreach {x y} $::samples {
        set best Inf
        set owner -1
        set index 0
        foreach point $::points kept $::kept {
            if {$kept} {
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set owner $index
                }
            }
            incr index
        }
        lappend ::nearest_distance $best
        lappend ::nearest_point $owner
    }
}

proc cover_with {index} {
    lassign [lindex $::points $index] px py
    set sample 0
    foreach {x y} $::samples {
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < [lindex $::nearest_distance $sample]} {
            lset ::nearest_distance $sample $distance
            lset ::nearest_point $sample $index
        }
        incr sample
    }
}

# Samples of a dropped point go to the nearest kept point.
proc uncover {index} {
    set sample 0
    foreach {x y} $::samples owner $::nearest_point {
        if {$owner == $index} {
            set best Inf
            set owner -1
            set other 0
            foreach point $::points kept $::kept {
                if {$kept} {
                    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                    if {$distance < $best} {
                        set best $distance
                        set owner $other
                    }
                }
                incr other
            }
            lset ::nearest_distance $sample $best
            lset ::nearest_point $sample $owner
        }
        incr sample
    }
}

proc worst_sample {} {
    set worst 0
    set found -1
    set sample 0
    foreach distance $::nearest_distance {
        if {$distance > $worst} {
            set worst $distance
            set found $sample
        }
        incr sample
    }
    return [list $found $worst]
}

# A point is needed if one of the samples nearest to it has no other
# kept point within the radius.
proc needed {index} {
    foreach {x y} $::samples owner $::nearest_point {
        if {$owner != $index} {
            continue
        }
        set covered 0
        set other 0
        foreach point $::points kept $::kept {
            if {$kept && $other != $index
                    && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::radius} {
                set covered 1
                break
            }
            incr other
        }
        if {!$covered} {
            return 1
        }
    }
    return 0
}

# Cluster points within the radius of a sample, every candidate step
proc candidates_near {wx wy step} {
    set found {}
    foreach site $::sites {
        lassign $site boundary level ranges
        set dy [expr {double($boundary - $wy)}]
        if {abs($dy) > $::radius} {
            continue
        }
        set half [expr {sqrt($::radius * $::radius - $dy * $dy)}]
        foreach {x0 x1} $ranges {
            set low [expr {max($x0, round($wx - $half))}]
            set high [expr {min($x1, round($wx + $half))}]
            for {set x $low} {$x <= $high} {incr x $step} {
                lappend found [list $x $boundary $level]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

# Rows of points with every other row shifted by half the pitch, from a
# phase within one period of the lattice. The pitch is shortened to a
# whole fraction of the core width, so that both core edges see the same
# lattice. Points are kept as
# {x y level origin}. Snapping to the row grid moves a point by up to two
# rows, and a point that would move further lies on an SRAM or its halo.
# It is left out, and the gap that it leaves is filled from the rows
# around the SRAM.
proc plan_clusters {phase_x phase_y} {
    global core spare_pitch row_height
    set pitch [expr {double([$core dx]) / ceil([$core dx] / double([dbu $spare_pitch]))}]
    set row_step [expr {$pitch * sqrt(3.0) / 2.0}]
    set snap_limit [dbu [expr {2.0 * $row_height}]]

    set ::points {}
    set lattice 0
    set row 0
    for {set y [expr {[$core yMin] + $phase_y * $row_step}]} {$y <= [$core yMax]} {set y [expr {$y + $row_step}]} {
        set shift [expr {($row % 2) ? $pitch / 2.0 : 0.0}]
        for {set x [expr {[$core xMin] + fmod($phase_x * $pitch + $shift, $pitch)}]} {$x <= [$core xMax]} \
                {set x [expr {$x + $pitch}]} {
            incr lattice
            lassign [nearest_site $x $y] sx sy level
            if {hypot($sx - $x, $sy - $y) <= $snap_limit} {
                lappend ::points [list $sx $sy $level lattice]
            }
        }
        incr row
    }
    set on_sram [expr {$lattice - [llength $::points]}]

    # Each new point covers the sample furthest from any point, and of the
    # candidates that do, it is the one that covers the most samples still
    # open around it.
    set ::kept [lrepeat [llength $::points] 1]
    cover_all
    set added 0
    while 1 {
        lassign [worst_sample] sample worst
        if {$worst <= $::radius} {
            break
        }
        set wx [lindex $::samples [expr {2 * $sample}]]
        set wy [lindex $::samples [expr {2 * $sample + 1}]]
        set open {}
        foreach {x y} $::samples distance $::nearest_distance {
            if {$distance > $::radius && abs($x - $wx) < 2 * $::radius && abs($y - $wy) < 2 * $::radius} {
                lappend open $x $y
            }
        }
        set best {}
        set best_count -1
        foreach candidate [candidates_near $wx $wy [dbu 10.0]] {
            lassign $candidate cx cy
            set count 0
            foreach {x y} $open {
                if {hypot($x - $cx, $y - $cy) <= $::radius} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best $candidate
            }
        }
        if {$best eq {}} {
            error [format "spares: no cluster fits within %.1f um of the row at %.1f %.1f" \
                [microns $::radius] [microns $wx] [microns $wy]]
        }
        lappend ::points [list {*}$best added]
        lappend ::kept 1
        cover_with [expr {[llength $::points] - 1}]
        incr added
    }

    # Redundant points are dropped, the last added first and the lattice
    # points after them.
    set dropped 0
    for {set index [expr {[llength $::points] - 1}]} {$index >= 0} {incr index -1} {
        if {![needed $index]} {
            lset ::kept $index 0
            incr dropped
            uncover $index
        }
    }

    set remaining {}
    foreach point $::points flag $::kept {
        if {$flag} {
            lappend remaining $point
        }
    }
    return [dict create points $remaining pitch $pitch lattice $lattice on_sram $on_sram added $added dropped $dropped]
}

# The plan with the fewest clusters over a grid of lattice phases
set plan {}
for {set i 0} {$i < $spare_phases} {incr i} {
    for {set j 0} {$j < $spare_phases} {incr j} {
        set trial [plan_clusters [expr {double($i) / $spare_phases}] [expr {double($j) / $spare_phases}]]
        if {$plan eq {} || [llength [dict get $trial points]] < [llength [dict get $plan points]]} {
            set plan $trial
            set plan_phase [list $i $j]
        }
    }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 [dict get $plan points]]]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Cells of a row abut in the middle of the cluster span, on the site grid
# of that row. The repair and legalization of the placement stage
# that follow move them where they overlap other cells.
proc place_row {cluster entries x_left level} {
    global block spare_prefix site tie_pin
    lassign [lindex $::levels $level] y - orient - origin
    set x [expr {$origin + round(double($x_left - $origin) / $site) * $site}]
    set tie_net NULL
    foreach entry $entries {
        lassign $entry kind master name
        set inst [odb::dbInst_create $block $master $spare_prefix${cluster}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend ::spare_insts $inst
        if {$kind eq "tie"} {
            set tie_net [odb::dbNet_create $block $spare_prefix${cluster}_[string map {tie_ low_} $name]]
            [$inst findITerm $tie_pin] connect $tie_net
            $inst setDoNotTouch 1
            continue
        }
        foreach pin [input_pins $master] {
            [$inst findITerm $pin] connect $tie_net
        }

        # Gates and tie cells are dont_touch, so that the repairs leave them
        # and the tie fanout repair keeps one tie cell for several loads. The
        # flop stays free of it, because the tree builder stops at a
        # dont_touch flop.
        if {![is_flop $master]} {
            $inst setDoNotTouch 1
        }
    }
}

set spare_insts {}
set cluster 0
foreach point $points {
    lassign $point x y level
    place_row $cluster $gate_row [expr {$x - [row_width $gate_row] / 2}] $level
    place_row $cluster $flop_row [expr {$x - [row_width $flop_row] / 2}] [expr {$level + 1}]
    incr cluster
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The worst distance is taken from samples every two microns, from the
# cluster points as planned.
set reach [dbu $spare_reach]
set worst 0.0
set worst_at {}
set near_y {}
foreach {x y} [row_samples [dbu 2.0]] {
    if {$y ne $near_y} {
        set near {}
        foreach point $points {
            if {abs([lindex $point 1] - $y) < 2 * $reach} {
                lappend near [lrange $point 0 1]
            }
        }
        set near_y $y
    }
    set best Inf
    foreach point $near {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_at [list $x $y]
    }
}

set by_type [dict create]
set area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    dict incr by_type [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set report [open $report_dir/place_spares.rpt w]
puts $report "Spare cell clusters at their planned points"
puts $report ""
puts $report [format "%-34s %12s" "lattice pitch" [format "%.1f um" [microns [dict get $plan pitch]]]]
puts $report [format "%-34s %12s" "reach" "$spare_reach um"]
puts $report [format "%-34s %12s" "planned radius" "[expr {$spare_reach - $spare_margin}] um"]
puts $report [format "%-34s %12s" "lattice phase" "[lindex $plan_phase 0]/$spare_phases [lindex $plan_phase 1]/$spare_phases"]
puts $report [format "%-34s %12d" "lattice points in the core" [dict get $plan lattice]]
puts $report [format "%-34s %12d" "lattice points on SRAMs" [dict get $plan on_sram]]
puts $report [format "%-34s %12d" "points added in gaps" [dict get $plan added]]
puts $report [format "%-34s %12d" "points dropped" [dict get $plan dropped]]
puts $report [format "%-34s %12d" "clusters" [llength $points]]
puts $report [format "%-34s %12.1f um" "worst distance to a cluster" [microns $worst]]
puts $report [format "%-34s %12s" "  at" [format "%.1f %.1f" [microns [lindex $worst_at 0]] [microns [lindex $worst_at 1]]]]
puts $report ""
puts $report [format "%-24s %6s %10s" cell count area_um2]
dict for {name count} $by_type {
    set master [$db findMaster $name]
    puts $report [format "%-24s %6d %10.1f" $name $count \
        [expr {$count * [microns [$master getWidth]] * [microns [$master getHeight]]}]]
}
puts $report [format "%-24s %6d %10.1f" total [llength $spare_insts] $area]
puts $report ""
puts $report [format "%-8s %10s %10s  %-8s" cluster x_um y_um origin]
set cluster 0
foreach point $points {
    lassign $point x y level origin
    puts $report [format "%-8d %10.1f %10.1f  %-8s" $cluster [microns $x] [microns $y] $origin]
    incr cluster
}
close $report

puts [format "spares: %d clusters, %d cells, %.0f um2, worst distance %.1f um" \
    [llength $points] [llength $spare_insts] $area [microns $worst]]
if {$worst > $reach} {
    error [format "spares: a row lies %.1f um from the nearest cluster, over the reach of %.1f um" \
        [microns $worst] $spare_reach]
}
