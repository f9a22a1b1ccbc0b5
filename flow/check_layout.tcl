# ----------------------------------------------------------------------------
# check_layout.tcl    Legal placement, macros and supply connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)

read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $report_dir/${stage}_placement.rpt} message]} {
    lappend faults "placement: $message"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each SRAM lies inside the core, with its origin on the manufacturing
# grid and on the site and row grid of the core, and overlaps no other.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_step [dbu $site_width]
set row_step [dbu $row_height]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }
    if {([$box xMin] - [$core xMin]) % $site_step != 0 || ([$box yMin] - [$core yMin]) % $row_step != 0} {
        lappend faults "$name is off the site and row grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend faults "[string map {\\ {}} [[lindex $macros $i] getName]] overlaps\
                [string map {\\ {}} [[lindex $macros $j] getName]]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $report_dir/${stage}_grid_$net_name.rpt} message]} {
        lappend faults "grid $net_name: $message"
    }
}

# Every supply pin of every instance is on a net of its own kind
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 20} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 20} {
    lappend faults "[expr {$open_pins - 20}] more supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $report_dir/${stage}_layout_check.rpt w]
puts $report "[llength $macros] macros, [llength [$block getInsts]] instances"
foreach fault $faults {
    puts $report $fault
}
close $report

if {[llength $faults] > 0} {
    error "[llength $faults] layout faults:\n[join $faults \n]"
}
puts "layout: placement legal, [llength $macros] macros legal, every supply pin connected"
