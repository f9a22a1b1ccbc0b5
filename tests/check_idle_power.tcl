# ----------------------------------------------------------------------------
# check_idle_power.tcl    Idle against full-load standard-cell power
# ----------------------------------------------------------------------------

# The specification's limit on idle standard-cell power, as a share of the
# power at full load, which is the sustained window of the workload run. The
# burst is the peak for the grid and is reported beside it.
set limit_pct             15.0

# A pin without activity from the dump would take a default, so only a
# small share of the pins may lack it.
set unannotated_limit_pct 1.0

set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

proc finish {verdict status} {
    note $verdict
    if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
        file mkdir [file dirname $::env(POWER_REPORT)]
        set handle [open $::env(POWER_REPORT) w]
        puts $handle [join $::report_lines \n]
        close $handle
    }
    exit $status
}

proc fail {reason} {
    finish "FAIL idle_power: $reason" 1
}

# A step that stops on an error fails the check with that error. The
# tools' own errors carry only their code, and the log has the text.
proc step {name body} {
    if {[catch {uplevel #0 $body} message]} {
        set message [lindex [split $message \n] 0]
        if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
            append message " (see the log)"
        }
        fail "$name: $message"
    }
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

source [file join [file dirname [info script]] power_units.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set windows {idle sustained burst}

foreach name {POWER_LIBS POWER_LAYOUT POWER_IDLE_VCD POWER_SUSTAINED_VCD POWER_BURST_VCD
        FUNC_SDC POWER_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}

# Without a SPEF the layout is a placed stage, whose wires are estimated.
set placed [expr {![info exists ::env(POWER_SPEF)] || [string trim $::env(POWER_SPEF)] eq ""}]
if {$placed && (![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq "")} {
    fail "PLATFORM_DIR is not set, and a placed layout needs its wire values"
}
if {$placed} {
    set inputs [concat $::env(POWER_LIBS) [list $::env(POWER_LAYOUT) $::env(FUNC_SDC) $::env(PLATFORM_DIR)/setRC.tcl]]
} else {
    set inputs [concat $::env(POWER_LIBS) [list $::env(POWER_LAYOUT) $::env(POWER_SPEF) $::env(FUNC_SDC)]]
}
foreach window $windows {
    lappend inputs $::env(POWER_[string toupper $window]_VCD)
}
foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
}

set scope sargasso_xch_tb/dut
if {[info exists ::env(POWER_SCOPE)] && $::env(POWER_SCOPE) ne ""} {
    set scope $::env(POWER_SCOPE)
}
set work_dir [file dirname $::env(POWER_REPORT)]
file mkdir $work_dir

note "Idle power of the [expr {$placed ? "placed" : "routed"}] chip at the typical corner (1.20 V, 25 C)"
note [format "%-16s%s" layout $::env(POWER_LAYOUT)]
if {$placed} {
    note [format "%-16s%s" parasitics "estimated from the placement, ideal clocks"]
} else {
    note [format "%-16s%s" parasitics $::env(POWER_SPEF)]
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

step libraries {
    foreach lib $::env(POWER_LIBS) {
        read_liberty $lib
    }
}

step layout {
    if {[file extension $::env(POWER_LAYOUT)] eq ".odb"} {
        read_db $::env(POWER_LAYOUT)
    } else {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_def $::env(POWER_LAYOUT)
    }
}

if {!$placed} {
    step parasitics {
        read_spef $::env(POWER_SPEF)
        report_parasitic_annotation > $work_dir/parasitics.txt
    }
    if {[regexp {Found (\d+) unannotated drivers} [read_file $work_dir/parasitics.txt] -> missing]} {
        note [format "%-16s%s" unextracted "$missing drivers"]
    }
}

# A routed layout has its clock tree, so the clocks are propagated as in
# the flow behind the tree. A placed one keeps them ideal.
set clock_tree_built [expr {!$placed}]
step constraints {
    read_sdc $::env(FUNC_SDC)
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Wire values as in the flow's stages, after the clocks are known
if {$placed} {
    step parasitics {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Standard cells, macros and pads
# ----------------------------------------------------------------------------

# Cells are sorted by their LEF class: CORE for standard cells (antenna
# diodes, fillers and decaps included), BLOCK for the SRAMs and PAD for the
# pad ring. Bond pads are COVER and have no timing view.
set master_class [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_class [$master getName] [$master getType]
    }
}

set classes [dict create standard {} macro {} pad {} other {}]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set type ""
    if {[dict exists $master_class $master]} {
        set type [dict get $master_class $master]
    }
    switch -glob -- $type {
        CORE*   {dict lappend classes standard $cell}
        BLOCK*  {dict lappend classes macro $cell}
        PAD*    {dict lappend classes pad $cell}
        default {dict lappend classes other $cell}
    }
}
if {[llength [dict get $classes standard]] == 0} {
    fail "no standard cells in $::env(POWER_LAYOUT)"
}
note [format "%-16s%d standard, %d macros, %d pads, %d other" cells \
    [llength [dict get $classes standard]] [llength [dict get $classes macro]] \
    [llength [dict get $classes pad]] [llength [dict get $classes other]]]

step units {
    prepare_breakdown
}
note [format "%-16s%d cells" "clock tree" [dict size $tree_parents]]
note [format "%-16s%d flops and latches" registers [llength $registers]]
note [format "%-16s%d logic cells" "without a unit" $unassigned_cells]

# ----------------------------------------------------------------------------
# Power of one window
# ----------------------------------------------------------------------------

# Every instance of the list must come back with its total, or the sum
# would hide cells.
proc class_power {cells file} {
    if {[llength $cells] == 0} {
        return [list 0.0 {} 0.0]
    }
    report_power -instances $cells -format json -digits 6 > $file
    set name ""
    set sum 0.0
    set leakage 0.0
    set rows {}
    foreach line [split [read_file $file] \n] {
        if {[regexp {"name": "(.*)",$} $line -> found]} {
            set name [string map {\\\\ \\} $found]
        } elseif {[regexp {"leakage": ([-+0-9.eE]+)} $line -> value]} {
            set leakage [expr {$leakage + $value}]
        } elseif {[regexp {"total": ([-+0-9.eE]+)} $line -> value]} {
            set sum [expr {$sum + $value}]
            lappend rows [list $name $value]
        }
    }
    file delete $file
    if {[llength $rows] != [llength $cells]} {
        error "power report of [llength $cells] cells has [llength $rows] rows"
    }
    return [list $sum $rows $leakage]
}

# The design total, and the leakage of the macros and of the whole design
proc design_total {file} {
    report_power -format json -digits 6 > $file
    set text [read_file $file]
    file delete $file
    if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.eE]+)} $text -> total]} {
        error "no design total in the power report"
    }
    foreach group {Macro Total} {
        if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-+0-9.eE\]+)" $text -> leakage]} {
            error "no $group leakage in the power report"
        }
        set ::leakage($group) $leakage
    }
    return $total
}

proc annotation {file} {
    report_activity_annotation > $file
    set annotated 0
    set unannotated ""
    foreach line [split [read_file $file] \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                set unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    if {$unannotated eq ""} {
        error "no unannotated count in the annotation report"
    }
    return [list $annotated $unannotated]
}

# Every dump must name the same signals, because a later read only
# replaces the activities that it names.
proc dump_signals {path} {
    set handle [open $path]
    set count 0
    while {[gets $handle line] >= 0} {
        if {[string match {$var *} $line]} {
            incr count
        } elseif {[string match {$enddefinitions*} $line]} {
            close $handle
            return $count
        }
    }
    close $handle
    error "$path has no end of definitions"
}

step dumps {
    foreach window $windows {
        set signals($window) [dump_signals $::env(POWER_[string toupper $window]_VCD)]
    }
    if {$signals(idle) == 0 || $signals(idle) != $signals(sustained) || $signals(idle) != $signals(burst)} {
        error "dumps have $signals(idle) idle, $signals(sustained) sustained and $signals(burst) burst signals"
    }
}

foreach window $windows {
    set dump $::env(POWER_[string toupper $window]_VCD)
    note [format "%-16s%s" "$window dump" $dump]
    step "$window activity" {
        read_vcd -scope $scope $dump
        lassign [annotation $work_dir/annotation.txt] annotated($window) unannotated($window)
    }
    if {$annotated($window) == 0} {
        fail "no pin of $scope is named in $dump"
    }

    # Register pins held still for the last window's clock power count as
    # annotated, so every one of them must have been read again.
    if {[regexp -line {^\s*user\s+(\d+)\s*$} [read_file $work_dir/annotation.txt] -> held]} {
        fail "$held pins keep the activity set for the previous window, since $dump does not name them"
    }
    set share [expr {100.0 * $unannotated($window) / ($annotated($window) + $unannotated($window))}]
    if {$share > $unannotated_limit_pct} {
        fail [format "%d pins (%.1f%%) have no activity from %s" $unannotated($window) $share $dump]
    }

    step "$window power" {
        set total($window) [design_total $work_dir/design_power.json]
        set macro_leakage($window) $leakage(Macro)
        set total_leakage($window) $leakage(Total)
        set sum($window) 0.0
        foreach class {standard macro pad other} {
            lassign [class_power [dict get $classes $class] $work_dir/${class}_power.json] \
                power($window,$class) rows class_leakage($window,$class)
            set sum($window) [expr {$sum($window) + $power($window,$class)}]
            if {$class eq "standard"} {
                set standard_rows($window) $rows
            }
        }
    }
    if {abs($sum($window) - $total($window)) > 1e-3 * $total($window)} {
        fail [format "%s: cells sum to %.4f mW against a design total of %.4f mW" \
            $window [expr {1e3 * $sum($window)}] [expr {1e3 * $total($window)}]]
    }

    step "$window breakdown" {
        window_breakdown $window
    }
    foreach {part_kinds class} [list $standard_kinds standard $kinds ""] {
        set part [kind_sum $window $part_kinds]
        set whole [expr {$class eq "" ? $sum($window) : $power($window,$class)}]
        if {abs($part - $whole) > 1e-6 * $whole} {
            fail [format "%s: kinds sum to %.6f mW against %.6f mW" $window [expr {1e3 * $part}] [expr {1e3 * $whole}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

note ""
note "The power of each window, in mW, and the pins annotated from its dump:"
note ""
note [format "%-10s %12s %12s %12s %12s %10s %12s" window standard macros pads total annotated unannotated]
foreach window $windows {
    note [format "%-10s %12.4f %12.4f %12.4f %12.4f %10d %12d" $window \
        [expr {1e3 * $power($window,standard)}] [expr {1e3 * $power($window,macro)}] \
        [expr {1e3 * $power($window,pad)}] [expr {1e3 * $total($window)}] \
        $annotated($window) $unannotated($window)]
}

note ""
note "Standard cells of highest idle power, in mW:"
note ""
foreach row [lrange [lsort -real -decreasing -index 1 $standard_rows(idle)] 0 9] {
    note [format "  %10.4f  %s" [expr {1e3 * [lindex $row 1]}] [lindex $row 0]]
}
note ""

report_method $windows
report_breakdown $windows

foreach window {sustained burst} {
    if {$power($window,standard) <= 0.0} {
        fail "no standard-cell power in the $window window"
    }
}
set idle_mw        [expr {1e3 * $power(idle,standard)}]
set sustained_mw   [expr {1e3 * $power(sustained,standard)}]
set burst_mw       [expr {1e3 * $power(burst,standard)}]
set ratio          [expr {100.0 * $idle_mw / $sustained_mw}]
set burst_ratio    [expr {100.0 * $idle_mw / $burst_mw}]
set figures [format "idle %.3f mW, full load %.3f mW, ratio %.1f%% (limit %.0f%%), burst %.3f mW, ratio %.1f%%" \
    $idle_mw $sustained_mw $ratio $limit_pct $burst_mw $burst_ratio]

# ----------------------------------------------------------------------------
# Power targets against release 4.0
# ----------------------------------------------------------------------------

# Figures of this check on the release 4.0 layout (run record of release
# 5.0, section 2), standard cells and standard cells with SRAMs
set baseline(idle)            1.7603
set baseline(sustained)       25.2943
set baseline(sustained_total) 28.5686
set baseline(burst)           35.8230
set baseline(burst_total)     114.3186

set full_load_share  0.85
set total_share      0.90

set sram_kinds {ring_sram bank_sram}
set sustained_total_mw [expr {$sustained_mw + 1e3 * [kind_sum sustained $sram_kinds]}]
set burst_total_mw     [expr {$burst_mw + 1e3 * [kind_sum burst $sram_kinds]}]

set targets [list \
    "full load"               $sustained_mw       [expr {$full_load_share * $baseline(sustained)}] \
    "full load with SRAMs"    $sustained_total_mw [expr {$total_share * $baseline(sustained_total)}] \
    "idle"                    $idle_mw            $baseline(idle) \
    "burst"                   $burst_mw           $baseline(burst) \
    "burst with SRAMs"        $burst_total_mw     $baseline(burst_total)]

note ""
note "Leakage, in mW, which does not scale with the clock:"
note ""
note [format "%-10s %12s %12s %12s %12s" window standard SRAMs pads design]
foreach window $windows {
    note [format "%-10s %12.4f %12.4f %12.4f %12.4f" $window [expr {1e3 * $class_leakage($window,standard)}] \
        [expr {1e3 * $class_leakage($window,macro)}] [expr {1e3 * $class_leakage($window,pad)}] \
        [expr {1e3 * $total_leakage($window)}]]
}

note ""
note "Targets against release 4.0, in mW:"
note ""
note [format "%-24s %10s %10s %10s  %s" target figure limit "4.0" verdict]
set missed {}
foreach {name figure limit} $targets {
    set key [dict get {"full load" sustained "full load with SRAMs" sustained_total idle idle
                       burst burst "burst with SRAMs" burst_total} $name]
    # Compared as printed, to the microwatt
    set over [expr {round(1e3 * $figure) > round(1e3 * $limit)}]
    set verdict [expr {$over ? "missed" : "met"}]
    if {$placed} {
        set verdict "not judged, placed stage"
    } elseif {$over} {
        lappend missed [format "%s %.3f mW over %.3f mW" $name $figure $limit]
    }
    note [format "%-24s %10.3f %10.3f %10.3f  %s" $name $figure $limit $baseline($key) $verdict]
}

if {$ratio > $limit_pct} {
    finish "FAIL idle_power: $figures" 1
}
if {[llength $missed] > 0} {
    finish "FAIL idle_power: $figures; [join $missed {, }]" 1
}
finish "PASS idle_power: $figures" 0
