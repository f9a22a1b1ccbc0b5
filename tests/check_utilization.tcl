# ----------------------------------------------------------------------------
# check_utilization.tcl    Square core and its utilization
# ----------------------------------------------------------------------------

# The core is square and 53% used by standard cells and macros. One point
# either side covers the clock tree and timing repair added after sizing.
set utilization_target 0.53
set utilization_low    0.52
set utilization_high   0.54

proc give_up {reason} {
    if {[info exists ::report_file]} {
        set report [open $::report_file w]
        puts $report "FAIL utilization: $reason"
        close $report
    }
    puts "FAIL utilization: $reason"
    exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach name {CHECK_LAYOUT CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "environment variable $name is not set"
    }
}
set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]
set layout $::env(CHECK_LAYOUT)
if {![file readable $layout]} {
    give_up "cannot read $layout"
}

if {[catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_def $layout
    }
} message]} {
    give_up "cannot read $layout: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc area {width height} {
    return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# The core area of the database is the bounding box of the rows.
set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [area [$core dx] [$core dy]]
if {$core_area <= 0.0} {
    give_up "$layout has no rows"
}

# Fill and decap cells take the space that is left, so they are not
# counted. Antenna diodes and tie cells are.
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area [$master getWidth] [$master getHeight]]}]
        incr macro_count
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"
              && ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        set cell_area [expr {$cell_area + [area [$master getWidth] [$master getHeight]]}]
        incr cell_count
    }
}
if {$cell_count == 0} {
    give_up "no placed standard cells in $layout"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set problems {}
if {[$core dx] != [$core dy]} {
    lappend problems [format "core is %.2f x %.2f um, not square" $core_width $core_height]
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    lappend problems [format "utilization %.2f%% is outside %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

set lines {}
lappend lines "Core utilization: standard cells and macros over the core area"
lappend lines ""
lappend lines [format "%-16s %s" Layout $layout]
lappend lines [format "%-16s %9.2f x %.2f um" Core $core_width $core_height]
lappend lines [format "%-16s %12.0f um2" "Core area" $core_area]
lappend lines [format "%-16s %12.0f um2  %6d cells" "Standard cells" $cell_area $cell_count]
lappend lines [format "%-16s %12.0f um2  %6d macros" Macros $macro_area $macro_count]
lappend lines [format "%-16s %11.2f%%    target %.0f%%, allowed %.0f%% to %.0f%%" Utilization \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] \
    [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
lappend lines ""
foreach problem $problems {
    lappend lines $problem
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
lappend lines [format "%s utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)%s" \
    $verdict [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height \
    [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
