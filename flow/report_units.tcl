# ----------------------------------------------------------------------------
# report_units.tcl    Extent and wire of each unit of the core
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]

set stage $::env(UNIT_STAGE)
read_libraries
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# The whole readout, and the register file, which has no region
set unit_pattern(readout_all) {^u_core\.u_readout\.}
set unit_pattern(regs)        {^u_core\.u_regs\.}

# Routed length of a net where it has wires, else its half perimeter
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list routed [expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        return [list none 0.0]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list estimate [expr {$span / double([$::block getDbUnitsPerMicron])}]]
}

set units {}
foreach engine [engine_numbers] {
    lappend units scan_$engine banks_$engine
}
lappend units merge readout readout_all regs receiver_a receiver_b spi

set report [open $report_dir/${stage}_units.rpt w]
puts $report "Units of $stage: registers and the logic that feeds them alone"
puts $report "Box: all cells; inner: 5th to 95th percentile of x and y"
puts $report "Wire: nets driven by the unit's cells, routed length or half perimeter"
puts $report ""
puts $report [format "%-12s %6s %6s %8s %8s %8s %8s %7s %7s %8s %8s %10s %s" \
    unit regs cells x0 y0 x1 y1 width height inner_w inner_h wire_um kind]
foreach unit $units {
    set cells [unit_cells $unit]
    set registers 0
    set xs {}
    set ys {}
    set wire 0.0
    set kind ""
    foreach inst $cells {
        if {[[$inst getMaster] isSequential]} {
            incr registers
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [net_length $net] kind length
            set wire [expr {$wire + $length}]
        }
    }
    if {[llength $cells] == 0} {
        puts $report [format "%-12s no cells" $unit]
        continue
    }
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] / $scale}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] / $scale}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] / $scale}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] / $scale}]
    set sorted_x [lsort -integer $xs]
    set sorted_y [lsort -integer $ys]
    set low [expr {int(0.05 * ([llength $xs] - 1))}]
    set high [expr {int(0.95 * ([llength $xs] - 1))}]
    set inner_w [expr {([lindex $sorted_x $high] - [lindex $sorted_x $low]) / $scale}]
    set inner_h [expr {([lindex $sorted_y $high] - [lindex $sorted_y $low]) / $scale}]
    puts $report [format "%-12s %6d %6d %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f %8.1f %8.1f %10.0f %s" \
        $unit $registers [llength $cells] $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
        $inner_w $inner_h $wire $kind]
}
close $report
