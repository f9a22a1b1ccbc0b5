# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location and clock domain
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist and placement queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pad_output_net {pad_name} {
    return [[[[ord::get_db_block] findInst $pad_name] findITerm p2c] getNet]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Port of a pad, by the net on its pad pin
proc pad_port {pad_name} {
    set pad [[ord::get_db_block] findInst $pad_name]
    return [plain_name [[[$pad findITerm pad] getNet] getName]]
}

# Pads that are the functional roots of a clock net. A clock mux is
# followed on both inputs and the core clock is dropped where another root
# is found, so the select polarity does not matter. A clock gate is
# followed on its clock input, a buffer or inverter on its one input.
proc clock_roots {net} {
    global clock_root_cache core_clock_pad
    if {[info exists clock_root_cache($net)]} {
        return $clock_root_cache($net)
    }
    set clock_root_cache($net) {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isPad]} {
        set roots [list [$inst getName]]
    } elseif {[string match sg13g2_*lgcp* $master]} {
        set roots [clock_roots [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_mux2_* $master]} {
        set roots {}
        foreach pin {A0 A1} {
            lappend roots {*}[clock_roots [[$inst findITerm $pin] getNet]]
        }
        set roots [lsort -unique $roots]
        if {[llength $roots] > 1} {
            set roots [lsearch -all -inline -not -exact $roots $core_clock_pad]
        }
    } elseif {[llength [signal_inputs $inst]] == 1} {
        set roots [clock_roots [[lindex [signal_inputs $inst] 0] getNet]]
    } else {
        set roots {}
    }
    set clock_root_cache($net) $roots
    return $roots
}

# Inverters between the clock root and a clock pin, counted along the
# first input of a clock mux, since both inputs have the same sense
proc clock_inversions {net} {
    set count 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            break
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set net [[$inst findITerm A0] getNet]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            if {[string match sg13g2_inv_* $master]} {
                incr count
            }
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            break
        }
    }
    return $count
}

# Source of a data net behind buffers and inverters
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || [[$inst getMaster] isPad] || [[$inst getMaster] isSequential]} {
            return $inst
        }
        set net [[lindex $inputs 0] getNet]
    }
    return NULL
}

# Registers, pads, macros and tie cells that start the logic cone of a
# net, up to a bound on the cells of the cone
proc cone_sources {net limit} {
    set sources {}
    set queue [list $net]
    set seen [dict create]
    set visited 0
    while {[llength $queue] > 0 && $visited < $limit} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        incr visited
        if {[$master isPad] || [$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} {
            lappend sources $inst
            continue
        }
        foreach iterm [signal_inputs $inst] {
            lappend queue [$iterm getNet]
        }
    }
    return $sources
}

# ----------------------------------------------------------------------------
# Scan flops, their domains and synchronizer first stages
# ----------------------------------------------------------------------------

set scan_masters {}
foreach plain [array names scan_twin] {
    lappend scan_masters $scan_twin($plain)
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}

foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set roots [clock_roots $clock_net]
    set domain($flop) [expr {[llength $roots] == 1 ? [lindex $roots 0] : $core_clock_pad}]
    set falling($flop) [expr {[clock_inversions $clock_net] % 2}]
}

# A first stage captures a signal of another domain or of a pad, or a
# constant (the first stage of a reset synchronizer). Capture registers of
# qualified crossings are caught too, which only narrows the choice of
# chain ends.
foreach flop $flops {
    set data_net [[$flop findITerm D] getNet]
    set first_stage($flop) 0
    set source [data_source $data_net]
    if {$source ne "NULL" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
        set first_stage($flop) 1
        continue
    }
    foreach source [cone_sources $data_net $cone_limit] {
        set source_master [$source getMaster]
        if {[$source_master isPad]} {
            set first_stage($flop) 1
        } elseif {[info exists domain($source)] && $domain($source) ne $domain($flop)} {
            set first_stage($flop) 1
        }
    }
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

set chain_count [llength $scan_in_pads]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members($chain) {}
}

# The domain of a scan input is that of the capture flop on its pad
foreach flop $flops {
    set source [data_source [[$flop findITerm D] getNet]]
    if {$source ne "NULL"} {
        set chain [lsearch -exact $scan_in_pads [$source getName]]
        if {$chain >= 0} {
            set entry_domain($chain) $domain($flop)
        }
    }
}

# The rising-edge flops of a port domain are shared by height among the
# chains that enter on that port's pads. In functional mode each scan
# input then reaches a flop of its own port clock, not one of a clock
# that is asynchronous to it.
set taken [dict create]
set entry_names {}
foreach chain [array names entry_domain] {
    lappend entry_names $entry_domain($chain)
}
foreach name [lsort -unique $entry_names] {
    set chains {}
    foreach chain [lsort -integer [array names entry_domain]] {
        if {$entry_domain($chain) eq $name} {
            lappend chains [list [lindex [centre [$block findInst [lindex $scan_in_pads $chain]]] 1] $chain]
        }
    }
    if {[llength $chains] == 0} {
        continue
    }
    set port_flops {}
    foreach flop $flops {
        if {$domain($flop) eq $name && !$falling($flop)} {
            lappend port_flops [list [lindex [centre $flop] 1] $flop]
        }
    }
    set port_flops [lsort -integer -index 0 $port_flops]
    set chains [lsort -integer -index 0 $chains]
    set start 0
    foreach entry $chains {
        set chain [lindex $entry 1]
        set share [expr {([llength $port_flops] - $start) / ([llength $chains] - [lsearch -exact $chains $entry])}]
        set share [expr {min($share, $size($chain))}]
        foreach item [lrange $port_flops $start [expr {$start + $share - 1}]] {
            lappend members($chain) [lindex $item 1]
            dict set taken [lindex $item 1] 1
        }
        incr start $share
    }
}

# All other flops fill the chains to equal lengths in vertical strips,
# west to east. The scan inputs lie on the west and east sides and the
# outputs on the south side, in the same order.
set sorted {}
foreach flop $flops {
    if {![dict exists $taken $flop]} {
        lappend sorted [list [lindex [centre $flop] 0] $flop]
    }
}
set sorted [lsort -integer -index 0 $sorted]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set missing [expr {$size($chain) - [llength $members($chain)]}]
    foreach entry [lrange $sorted $start [expr {$start + $missing - 1}]] {
        lappend members($chain) [lindex $entry 1]
    }
    incr start $missing
}

# Serpentine order in horizontal bands, from north to south or back
proc serpentine {insts downward} {
    global scan_band_height
    set band [dbu $scan_band_height]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr {$downward ? "-decreasing" : "-increasing"}] $keyed]
    set order {}
    foreach entry $keyed {
        lappend order [lindex $entry 2]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockup [$db findMaster $lockup_master]
set scan_out_gate [$db findMaster $scan_out_gate_master]
set test_mode_net [pad_output_net $test_mode_pad]
$test_mode_net setDoNotTouch 0
set tie_high [$db findMaster $tie_high_master]
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $design after placement, scan input first."
puts $chain_file "# Instances are named as in the layout netlist, without Verilog escapes."
puts $chain_file "# Lockup latches are open while the clock of the flop before them is low"
puts $chain_file "# and add no shift cycle. Each element line gives the chain, the shift"
puts $chain_file "# position, the instance, its kind (flop, flop_falling for a flop on the"
puts $chain_file "# falling clock edge, or lockup) and the port of its functional clock."
puts $chain_file "scan_enable [pad_port $scan_enable_pad]"

set summary [open $report_dir/scan_chains.rpt w]
puts $summary [format "%-6s %-20s %-18s %6s %8s %-6s" chain scan_in scan_out flops lockups ends_ok]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in_net [pad_output_net [lindex $scan_in_pads $chain]]
    set scan_out_pad [$block findInst [lindex $scan_out_pads $chain]]
    lassign [centre [$block findInst [lindex $scan_in_pads $chain]]] in_x in_y

    # Flops on the falling edge lead the chain. A bit passes such a flop
    # within the cycle and takes no shift cycle of its own, which the
    # chain file shows by the kind flop_falling. The rising-edge flops
    # follow in domain groups: other domains first, nearest to the scan
    # input first, and the core domain last, so that the chain ends in it.
    array unset group
    set leading {}
    foreach flop $members($chain) {
        if {$falling($flop)} {
            lappend leading $flop
        } else {
            lappend group($domain($flop)) $flop
        }
    }
    set others {}
    foreach name [array names group] {
        if {$name ne $core_clock_pad} {
            set sum_x 0
            set sum_y 0
            foreach flop $group($name) {
                lassign [centre $flop] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group($name)]
            set distance [expr {abs($sum_x / $count - $in_x) + abs($sum_y / $count - $in_y)}]
            lappend others [list $distance $name]
        }
    }
    set domains {}
    foreach entry [lsort -integer -index 0 $others] {
        lappend domains [lindex $entry 1]
    }
    if {[info exists group($core_clock_pad)]} {
        lappend domains $core_clock_pad
    }

    # Alternate the sweep so that each group starts where the last ended,
    # and the last one ends at the south side beside the scan outputs.
    set segments {}
    if {[llength $leading] > 0} {
        lappend segments [list falling [serpentine $leading 1]]
    }
    set last [expr {[llength $domains] - 1}]
    foreach name $domains {
        set index [lsearch -exact $domains $name]
        lappend segments [list $name [serpentine $group($name) [expr {($last - $index) % 2 == 0}]]]
    }

    # No segment ends on a synchronizer's first stage, because the element
    # after the end is a lockup latch, a flop of another clock or the scan
    # output, and a first stage must feed a flop of its own clock alone.
    for {set number 0} {$number < [llength $segments]} {incr number} {
        set segment_flops [lindex $segments $number 1]
        if {!$first_stage([lindex $segment_flops end])} {
            continue
        }
        for {set index [expr {[llength $segment_flops] - 2}]} {$index >= 0} {incr index -1} {
            if {!$first_stage([lindex $segment_flops $index])} {
                set moved [lindex $segment_flops $index]
                set segment_flops [concat [lreplace $segment_flops $index $index] [list $moved]]
                break
            }
        }
        lset segments $number 1 $segment_flops
    }

    puts $chain_file [format "chain %d in %s out %s flops %d" $chain \
        [pad_port [lindex $scan_in_pads $chain]] [pad_port [lindex $scan_out_pads $chain]] \
        [llength $members($chain)]]

    # A lockup latch goes between two groups of rising-edge flops. After
    # a falling-edge flop the next flop has half a period of margin.
    # The scan input feeds the chain directly for now. Its hold delay of
    # about 1.5 ns goes in after the clock tree, once the insertion delay
    # to the first flop is known.
    set previous_net $scan_in_net
    set previous_segment ""
    set chain_elements {}
    set position 0
    set lockups 0
    foreach segment $segments {
        lassign $segment name members_of_segment
        if {$previous_segment ni {"" falling}} {
            set before [lindex $chain_elements end]
            set latch_name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $lockup $latch_name]
            set tie [odb::dbInst_create $block $tie_high ${latch_name}_tie]
            lassign [$before getLocation] x y
            foreach inst [list $latch $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block ${latch_name}_reset_b]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm Q] connect $latch_net
            set previous_net $latch_net
            puts $chain_file [format "%d %d %s lockup %s" $chain $position $latch_name [pad_port $domain($before)]]
            incr lockups
        }
        foreach flop $members_of_segment {
            set scan_data [$flop findITerm $scan_data_pin]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net [[$flop findITerm Q] getNet]
            lappend chain_elements $flop
            set kind [expr {$falling($flop) ? "flop_falling" : "flop"}]
            puts $chain_file [format "%d %d %s %s %s" $chain $position [plain_name [$flop getName]] $kind [pad_port $domain($flop)]]
            incr position
        }
        set previous_segment $name
    }

    # The chain end reaches its scan output pad through an AND gate with
    # test_mode, so that the pin stays low in functional mode. The gate
    # takes the place of the tie cell that held the pad low.
    set pad_input [$scan_out_pad findITerm c2p]
    set old_net [$pad_input getNet]
    $pad_input disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set old_driver [driver_of $old_net]
        if {$old_driver ne "NULL" && [string match sg13g2_tie* [[[$old_driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$old_driver getInst]
            odb::dbNet_destroy $old_net
        }
    }

    set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$chain]
    lassign [[lindex $chain_elements end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    set gate_net [odb::dbNet_create $block scan_out_core_$chain]
    [$gate findITerm X] connect $gate_net
    $pad_input connect $gate_net

    set end_flop [lindex $chain_elements end]
    puts $summary [format "%-6d %-20s %-18s %6d %8d %-6s" $chain [lindex $scan_in_pads $chain] \
        [lindex $scan_out_pads $chain] $position $lockups [expr {$first_stage($end_flop) ? "no" : "yes"}]]
}

close $chain_file

set stages 0
foreach flop $flops {
    incr stages $first_stage($flop)
}
puts $summary "flops taken for synchronizer first stages: $stages"
close $summary

# ----------------------------------------------------------------------------
# Trees of the static test nets
# ----------------------------------------------------------------------------

# Loads are cut in two across the longer side of their box, with the cut
# at a whole number of groups, until each group is within the fanout
# limit. Each entry is {x y iterm}.
proc split_loads {loads limit} {
    set count [llength $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach entry $loads {
        lappend xs [lindex $entry 0]
        lappend ys [lindex $entry 1]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_loads [lrange $sorted $cut end] $limit]]
}

# Each level of buffers stands at the centres of its groups of loads, and
# becomes the loads of the next level, until the driver is within the
# limit. The tree keeps its place through the repairs.
proc build_static_tree {net prefix limit} {
    global static_tree_buffers
    set block [ord::get_db_block]
    $net setDoNotTouch 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list {*}[centre [$iterm getInst]] $iterm]
        }
    }

    set level 0
    set buffers 0
    while {[llength $loads] > $limit} {
        set index [expr {min($level, [llength $static_tree_buffers] - 1)}]
        set master [[ord::get_db] findMaster [lindex $static_tree_buffers $index]]
        set next {}
        foreach group [split_loads $loads $limit] {
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 0]
                incr sum_y [lindex $entry 1]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]

            set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$buffers]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${prefix}_tree_${level}_$buffers]
            [$buffer findITerm X] connect $output
            foreach entry $group {
                set iterm [lindex $entry 2]
                set load [$iterm getInst]
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $output
                $load setDoNotTouch $held
            }
            [$buffer findITerm A] connect $net
            $buffer setDoNotTouch 1
            $output setDoNotTouch 1
            lappend next [list $x $y [$buffer findITerm A]]
            incr buffers
        }
        set loads $next
        incr level
    }
    $net setDoNotTouch 1
    return [list $level $buffers]
}

set tree_report [open $report_dir/static_trees.rpt w]
puts $tree_report [format "%-12s %8s %8s %8s" net loads levels buffers]
foreach pad [list $scan_enable_pad $test_mode_pad] {
    set net [pad_output_net $pad]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set port [pad_port $pad]
    lassign [build_static_tree $net $port $max_fanout] levels buffers
    puts $tree_report [format "%-12s %8d %8d %8d" $port $loads $levels $buffers]
}
close $tree_report
