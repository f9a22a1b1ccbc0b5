# ----------------------------------------------------------------------------
# eco_spare_clock.tcl    Clock of a started spare flop against its neighbours
# ----------------------------------------------------------------------------

# One corner in each session, so that arrivals are that corner's alone.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set neighbours              8

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CLOCK_LAYOUT)

set clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

set notes [open $::env(TRIAL_INFO)]
foreach line [split [read $notes] \n] {
    if {[llength $line] == 2} {
        dict set trial {*}$line
    }
}
close $notes

set block [ord::get_db_block]
set flop [$block findInst [dict get $trial flop]]
set flop_pin [$flop findITerm CLK]
set tap [$block findNet [dict get $trial tap]]
if {$flop eq "NULL" || $tap eq "NULL"} {
    puts "FAIL spare clock: [dict get $trial flop] or [dict get $trial tap] is not in $::env(CLOCK_LAYOUT)"
    exit 1
}

# ----------------------------------------------------------------------------
# Registers of the same branch
# ----------------------------------------------------------------------------

# Registers below the same gate as the flop, with those whose leaf hangs on
# the same tap, and the nearest of the branch by distance
set branch [lindex [clock_branch $flop_pin] 0]
set flop_box [$flop getBBox]
set siblings {}
set on_branch {}
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq $flop_pin || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell || [lindex [clock_branch $iterm] 0] ne $branch} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {double(abs([$box xCenter] - [$flop_box xCenter]) + abs([$box yCenter] - [$flop_box yCenter]))
                        / [$block getDbUnitsPerMicron]}]
    lappend on_branch [list $distance $pin]
    set leaf [[$iterm getNet] getFirstOutput]
    if {$leaf ne "NULL" && [[[$leaf getInst] findITerm A] getNet] eq $tap} {
        lappend siblings $pin
    }
}
set nearest {}
foreach entry [lrange [lsort -real -index 0 $on_branch] 0 [expr {$neighbours - 1}]] {
    lappend nearest [lindex $entry 1]
}
set reach [expr {[llength $nearest] ? [lindex [lsort -real -index 0 $on_branch] [expr {[llength $nearest] - 1}] 0] : 0}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc arrivals {pins} {
    set values {}
    set slews {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    if {[llength $values] == 0} {
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$slews]]
}

set flop_sta [get_pins [get_full_name [sta::db_inst_to_sta $flop]]/CLK]
set flop_clocks [get_property $flop_sta clocks]
if {[llength $flop_clocks] == 0} {
    puts "FAIL spare clock: [dict get $trial flop]/CLK carries no clock"
    exit 1
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock of [dict get $trial flop] at $::env(CLOCK_CORNER), latest rising arrival, extracted wires"
puts $report "branch [string map {\\ {}} $branch], tap [dict get $trial tap] of [dict get $trial driver]"
puts $report ""
puts $report [format "%-16s %-28s %5s %9s %9s %9s %9s" corner group count min_ns mean_ns max_ns slew_ns]
set rows [list flop [list $flop_sta] "tap_registers" $siblings "nearest_$neighbours" $nearest]
foreach {group pins} $rows {
    set figures [arrivals $pins]
    if {$figures eq {}} {
        puts $report [format "%-16s %-28s %5d" $::env(CLOCK_CORNER) $group 0]
        continue
    }
    puts $report [format "%-16s %-28s %5d %9.3f %9.3f %9.3f %9.3f" $::env(CLOCK_CORNER) $group {*}$figures]
    dict set means $group [lindex $figures 2]
}
puts $report ""
puts $report [format "nearest %d registers of the branch lie within %.0f um of the flop" [llength $nearest] $reach]
foreach group [list tap_registers nearest_$neighbours] {
    if {[dict exists $means $group]} {
        puts $report [format "flop arrival minus the mean of %s: %+.3f ns" $group \
            [expr {[dict get $means flop] - [dict get $means $group]}]]
    }
}
close $report
