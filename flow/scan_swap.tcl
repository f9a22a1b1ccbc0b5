# ----------------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
    error "$scan_enable_pad drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan data pin is tied to the flop's own output until the chains are
# stitched after global placement. A tie cell would join every flop into
# one net, which the placer would then pull together.
array set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        continue
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }

    set output_net [[$twin findITerm Q] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}__q]
        [$twin findITerm Q] connect $output_net
    }
    [$twin findITerm $scan_data_pin] connect $output_net
    [$twin findITerm $scan_enable_pin] connect $enable_net

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped($master_name)
}

# The placer's own repair would buffer scan_en as a chain of some twenty
# levels. Both static test nets are kept whole until the stitch builds
# their trees.
$enable_net setDoNotTouch 1
[[[$block findInst $test_mode_pad] findITerm p2c] getNet] setDoNotTouch 1

set report [open $report_dir/scan_swap.rpt w]
set total 0
foreach master_name [lsort [array names swapped]] {
    puts $report [format "%-20s -> %-20s %6d" $master_name $scan_twin($master_name) $swapped($master_name)]
    incr total $swapped($master_name)
}
puts $report [format "%-44s %6d" "flops swapped" $total]
close $report

save_stage 2_scan
