# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed layout against floorplan and scan rules
# ----------------------------------------------------------------------------

set failures 0

proc pass {name} {
    puts "PASS $name"
}

proc fail {name detail} {
    incr ::failures
    puts "FAIL $name: $detail"
}

# Verdict with the first three problems
proc verdict {name problems} {
    if {[llength $problems] == 0} {
        pass $name
        return
    }
    set detail [join [lrange $problems 0 2] "; "]
    if {[llength $problems] > 3} {
        append detail " (and [expr {[llength $problems] - 3}] more)"
    }
    fail $name $detail
}

# A check that stops on an error fails with that error, so that a section
# that can't be read never passes.
proc check {name body} {
    if {[catch {uplevel #0 $body} problems]} {
        fail $name "error: [lindex [split $problems \n] 0]"
    } else {
        verdict $name $problems
    }
}

# ----------------------------------------------------------------------------
# Settings and layout
# ----------------------------------------------------------------------------

set settings [file join [file dirname [info script]] .. flow settings.tcl]
if {[catch {source $settings} message]} {
    fail settings "cannot read $settings: $message"
    exit 1
}

if {![info exists ::env(CHECK_LAYOUT)] || ![file readable $::env(CHECK_LAYOUT)]} {
    fail layout "CHECK_LAYOUT names no readable .odb or .def"
    exit 1
}
set layout $::env(CHECK_LAYOUT)

set loaded [catch {
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } elseif {[file extension $layout] eq ".def"} {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_def $layout
    } else {
        error "unknown layout format"
    }
} message]
if {$loaded || [ord::get_db_block] eq "NULL"} {
    fail layout "cannot read $layout: $message"
    exit 1
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc area_of {box} {
    return [expr {[um [$box getDX]] * [um [$box getDY]]}]
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Buffers, inverters and delay cells: one signal input, one output
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock] || [$master isSequential]} {
        return 0
    }
    return [expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc buffer_output {inst} {
    return [pin_net $inst [lindex [signal_pins [$inst getMaster] OUTPUT] 0]]
}

proc buffer_input {inst} {
    return [pin_net $inst [lindex [signal_pins [$inst getMaster] INPUT] 0]]
}

# First cell behind buffers that drives a net
proc source_behind_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [buffer_input $inst]
    }
    return NULL
}

# Functional clock root of a clock net, as {pad inversions}. A clock gate
# is followed on CLK and a clock select on A0, which is the functional
# clock while test_mode is low.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            return [list [$inst getName] $inversions]
        } elseif {[has_pins $master {GATE CLK GCLK}]} {
            set net [pin_net $inst CLK]
        } elseif {[has_pins $master {A0 A1 S}]} {
            set net [pin_net $inst A0]
        } elseif {[is_buffer $inst]} {
            if {[string match *_inv_* [$master getName]]} {
                incr inversions
            }
            set net [buffer_input $inst]
        } else {
            break
        }
    }
    return [list "" $inversions]
}

proc pad_of_port {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
            return [$iterm getInst]
        }
    }
    error "port $port has no pad"
}

proc port_of_pad {pad} {
    set net [pin_net $pad pad]
    return [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
}

# ----------------------------------------------------------------------------
# Core and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]

check core_square {
    set problems {}
    if {[$core getDX] <= 0 || [$core getDX] != [$core getDY]} {
        lappend problems [format "core is %.2f x %.2f um" [um [$core getDX]] [um [$core getDY]]]
    }
    set problems
}

# Fill and decap cells take the space that is left, so they are not counted.
check utilization {
    set problems {}
    if {$target_utilization != 0.53} {
        lappend problems "flow sizes the core for $target_utilization, the specification for 0.53"
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER"
                && ![string match sg13g2_fill_* [$master getName]]
                && ![string match sg13g2_decap_* [$master getName]])} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set utilization [expr {$used / [area_of $core]}]
    if {$utilization > $target_utilization} {
        lappend problems [format "placed utilization %.4f is above %.2f" $utilization $target_utilization]
    }
    set problems
}

# ----------------------------------------------------------------------------
# Keep-outs and blockages
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

check macro_halo {
    set problems {}
    if {[llength $macros] == 0} {
        error "no macros in the layout"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set zones {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain [$macro getName]]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1 name
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend problems "[plain [$inst getName]] lies within $macro_halo um of $name"
            }
        }
    }
    set problems
}

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------

# Stacks by their ring macros
set stacks {}
foreach macro $macros {
    set name [plain [$macro getName]]
    if {[[$macro getMaster] getName] eq $ring_master && [regexp {u_engine\[(\d+)\]} $name -> engine]} {
        set stack($engine,ring) $macro
        lappend stacks $engine
    }
}
foreach macro $macros {
    set name [plain [$macro getName]]
    if {[regexp {u_engine\[(\d+)\].*u_bank_(even|odd)} $name -> engine kind]} {
        set stack($engine,$kind) $macro
    }
}
set stacks [lsort -integer $stacks]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

# One stack in each corner of the core
set corners {north_west north_east south_west south_east}

check sram_stacks {
    set problems {}
    if {[llength $stacks] != 4} {
        lappend problems "[llength $stacks] ring macros, expected 4"
    }
    set planned {}
    foreach engine $stacks {
        if {[info exists stack_corner($engine)]} {
            lappend planned $stack_corner($engine)
        } else {
            lappend problems "engine $engine has no stack corner in the settings"
        }
    }
    if {[lsort $planned] ne [lsort $corners]} {
        lappend problems "the settings plan stacks at [lsort $planned], not one in each corner"
    }
    set step [expr {round($row_height * $dbu)}]
    foreach engine $stacks {
        if {![info exists stack($engine,even)] || ![info exists stack($engine,odd)]} {
            lappend problems "engine $engine lacks a bank"
            continue
        }
        set ring [$stack($engine,ring) getBBox]
        set even [$stack($engine,even) getBBox]
        set odd  [$stack($engine,odd) getBBox]
        set vertical   [expr {[$ring yMin] > $core_mid_y ? "north" : "south"}]
        set horizontal [expr {[$ring xMin] - $core_x0 < $core_x1 - [$ring xMax] ? "west" : "east"}]
        if {"${vertical}_$horizontal" ne $stack_corner($engine)} {
            lappend problems "engine $engine stands ${vertical}_$horizontal, planned $stack_corner($engine)"
        }
        if {$vertical eq "north"} {
            set order [expr {[$even yMin] > [$odd yMin] && [$odd yMin] > [$ring yMin]}]
            set at_edge [expr {$core_y1 - [$even yMax] < $step}]
        } else {
            set order [expr {[$even yMin] < [$odd yMin] && [$odd yMin] < [$ring yMin]}]
            set at_edge [expr {[$even yMin] - $core_y0 < $step}]
        }
        if {!$order} {
            lappend problems "engine $engine is not stacked even bank, odd bank, ring from the core edge"
        }
        if {!$at_edge} {
            lappend problems "engine $engine: even bank is not at the core edge"
        }
    }
    set problems
}

# Every flop of an engine sits in the quarter of the core that holds its
# stack, so that no engine is drawn across the centre toward another.
# Flops are told by their pins, which a DEF without Liberty also gives.
# Clock gates are left out, because the root gates stand at the core centre
# once the clock tree is built.
check engine_quarters {
    set problems {}
    set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![has_pins $master {CLK Q}]
                || ![regexp {^u_core\.u_engine\[(\d+)\]\.} [plain [$inst getName]] -> engine]} {
            continue
        }
        if {![info exists stack_corner($engine)]} {
            lappend problems "engine $engine has no stack corner in the settings"
            continue
        }
        incr flops
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set quarter [expr {$y > $core_mid_y ? "north" : "south"}]_[expr {$x < $core_mid_x ? "west" : "east"}]
        if {$quarter ne $stack_corner($engine)} {
            lappend problems [format "%s lies in the %s quarter at (%.0f, %.0f), its stack in the %s" \
                [plain [$inst getName]] $quarter [um $x] [um $y] $stack_corner($engine)]
        }
    }
    if {$flops == 0} {
        error "no engine flops found"
    }
    set problems
}

# The pin edge is the edge of the placed macro nearest the mean of its
# signal pins, so that the check follows the pins and not the orientation
# name.
proc pin_edge {macro} {
    set box [$macro getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "[plain [$macro getName]] has no signal pins"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# North stacks: even bank pins south, odd bank pins north into the
# channel, ring pins south toward the core centre. South stacks mirror it.
check sram_orientation {
    set problems {}
    if {[llength $stacks] == 0} {
        error "no ring macros found"
    }
    foreach engine $stacks {
        set vertical [expr {[[$stack($engine,ring) getBBox] yMin] > $core_mid_y ? "north" : "south"}]
        set inward [expr {$vertical eq "north" ? "south" : "north"}]
        foreach {kind facing} [list even $inward odd $vertical ring $inward] {
            if {![info exists stack($engine,$kind)]} {
                lappend problems "engine $engine has no $kind macro"
                continue
            }
            set macro $stack($engine,$kind)
            set edge [pin_edge $macro]
            if {$edge ne $facing} {
                lappend problems "[plain [$macro getName]] ([$macro getOrient]) has pins facing $edge, planned $facing"
            }
        }
    }
    set problems
}

# A partial blockage at the open end of each bank channel, and one across
# the mouth of the north gap and of the south gap
proc blockage_covers {x0 y0 x1 y1} {
    set tolerance [expr {round($::dbu)}]
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {abs([$blockage getMaxDensity] - $::mouth_density) > 0.5} {
            continue
        }
        if {[$box xMin] <= $x0 + $tolerance && [$box xMax] >= $x1 - $tolerance
                && [$box yMin] <= $y0 + $tolerance && [$box yMax] >= $y1 - $tolerance} {
            return 1
        }
    }
    return 0
}

check mouth_blockages {
    set problems {}
    if {[llength [$block getBlockages]] == 0} {
        error "the layout has no placement blockages"
    }
    array unset side_rings
    foreach engine $stacks {
        set ring [$stack($engine,ring) getBBox]
        set even [$stack($engine,even) getBBox]
        set odd  [$stack($engine,odd) getBBox]
        set vertical [expr {[$ring yMin] > $core_mid_y ? "north" : "south"}]
        if {$vertical eq "north"} {
            set channel_y0 [$odd yMax]
            set channel_y1 [$even yMin]
        } else {
            set channel_y0 [$even yMax]
            set channel_y1 [$odd yMin]
        }
        set west [expr {[$even xMin] - $core_x0 < $core_x1 - [$even xMax]}]
        set mouth_x [expr {$west ? [$even xMax] : [$even xMin]}]
        if {![blockage_covers $mouth_x $channel_y0 $mouth_x $channel_y1]} {
            lappend problems [format "no blockage at the channel mouth of engine %s (x %.2f, y %.2f to %.2f)" \
                $engine [um $mouth_x] [um $channel_y0] [um $channel_y1]]
        }
        lappend side_rings($vertical) $ring
    }
    foreach vertical {north south} {
        if {![info exists side_rings($vertical)] || [llength $side_rings($vertical)] != 2} {
            lappend problems "the $vertical side has no gap between two stacks"
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $side_rings($vertical)] left right
        set gap_x0 [$left xMax]
        set gap_x1 [$right xMin]
        set edge_y [expr {$vertical eq "north" ? min([$left yMin], [$right yMin]) : max([$left yMax], [$right yMax])}]
        if {![blockage_covers $gap_x0 $edge_y $gap_x1 $edge_y]} {
            lappend problems [format "no blockage across the %s gap mouth (x %.2f to %.2f, y %.2f)" \
                $vertical [um $gap_x0] [um $gap_x1] [um $edge_y]]
        }
    }
    set problems
}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

set die [$block getDieArea]
foreach side {west east north south} {
    foreach name $pad_order($side) {
        set planned_side($name) $side
    }
}

set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        lappend pads $inst
    }
}

proc pad_side {pad} {
    set box [$pad getBBox]
    set die $::die
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

# West and east run from south to north, north and south from west to
# east, as the pad order in the settings does.
proc pads_along {side} {
    set keyed {}
    foreach pad $::pads {
        if {[pad_side $pad] eq $side} {
            set box [$pad getBBox]
            set key [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
            lappend keyed [list $key [plain [$pad getName]]]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend order [lindex $entry 1]
    }
    return $order
}

check pad_sides {
    set problems {}
    if {[llength $pads] == 0} {
        error "no pads in the layout"
    }
    set found {}
    foreach pad $pads {
        set name [plain [$pad getName]]
        lappend found $name
        if {![info exists planned_side($name)]} {
            lappend problems "$name is not in the planned pad order"
        } elseif {[pad_side $pad] ne $planned_side($name)} {
            lappend problems "$name is on the [pad_side $pad] side, planned $planned_side($name)"
        }
    }
    foreach name [array names planned_side] {
        if {$name ni $found} {
            lappend problems "$name is missing"
        }
    }
    set problems
}

check pad_order {
    set problems {}
    foreach side {west east north south} {
        set placed [pads_along $side]
        set planned [list {*}$pad_order($side)]
        for {set index 0} {$index < max([llength $placed], [llength $planned])} {incr index} {
            if {[lindex $placed $index] ne [lindex $planned $index]} {
                lappend problems "$side side slot $index holds '[lindex $placed $index]', planned '[lindex $planned $index]'"
                break
            }
        }
    }
    set problems
}

# Distance in slots from the middle of a group of pads
proc slot_offset {names name} {
    set index [lsearch -exact $names $name]
    if {$index < 0} {
        return -1
    }
    return [expr {abs($index - ([llength $names] - 1) / 2.0)}]
}

check clock_pads {
    set problems {}
    foreach {side prefix clock} {west porta_ porta_clk east portb_ portb_clk} {
        set group {}
        set clock_pad ""
        foreach name [pads_along $side] {
            set pad [$block findInst $name]
            set port [port_of_pad $pad]
            if {[string match $prefix* $port]} {
                lappend group $name
                if {$port eq $clock} {
                    set clock_pad $name
                }
            }
        }
        set offset [slot_offset $group $clock_pad]
        if {$offset < 0} {
            lappend problems "$clock is not among the $side pads"
        } elseif {$offset > 0.5} {
            lappend problems "$clock is slot [lsearch -exact $group $clock_pad] of [llength $group] port pads on the $side side"
        }
    }

    # clk_core is only held near the middle: one of the four middle slots
    set north [pads_along north]
    set clock_pad [plain [[pad_of_port clk_core] getName]]
    set offset [slot_offset $north $clock_pad]
    if {$offset < 0} {
        lappend problems "clk_core is not on the north side"
    } elseif {$offset > 1.5} {
        lappend problems "clk_core is slot [lsearch -exact $north $clock_pad] of [llength $north] on the north side"
    }
    set problems
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_in_ports  {porta_data[0] porta_data[1] portb_data[0] portb_data[1]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[has_pins [$inst getMaster] [list $scan_data_pin $scan_enable_pin CLK]]} {
        lappend scan_flops $inst
    }
}

set test_mode_source [pad_of_port test_mode]
set scan_out_pad_names {}
foreach port $scan_out_ports {
    if {![catch {pad_of_port $port} pad]} {
        lappend scan_out_pad_names [plain [$pad getName]]
    }
}

# A gate on the way to a scan output pad whose other inputs all come from
# test_mode passes the chain in test mode.
proc test_mode_gate {inst through} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isPad] || [$master isBlock]
            || [llength [signal_pins $master OUTPUT]] != 1} {
        return 0
    }
    set others 0
    foreach pin [signal_pins $master INPUT] {
        if {$pin eq [[$through getMTerm] getName]} {
            continue
        }
        set net [pin_net $inst $pin]
        if {$net eq "NULL" || [source_behind_buffers $net] ne $::test_mode_source} {
            return 0
        }
        incr others
    }
    return [expr {$others > 0}]
}

# Scan data inputs, lockup latch inputs and scan output pads reached from
# a net through buffers and test_mode gates
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq $::scan_data_pin && [has_pins $master [list $::scan_enable_pin CLK]]} {
                lappend found $inst
            } elseif {$pin eq "D" && [$master getName] eq $::lockup_master} {
                lappend found $inst
            } elseif {$pin eq "c2p" && [plain [$inst getName]] in $::scan_out_pad_names} {
                lappend found $inst
            } elseif {[is_buffer $inst] || [test_mode_gate $inst $iterm]} {
                lappend queue [buffer_output $inst]
            }
        }
    }
    return $found
}

proc clock_of {inst} {
    set pin [expr {[[$inst getMaster] getName] eq $::lockup_master ? "GATE_N" : "CLK"}]
    return [clock_source [pin_net $inst $pin]]
}

# Chains traced from the scan inputs
set chain_errors {}
set traced 0
foreach in_port $scan_in_ports out_port $scan_out_ports chain {0 1 2 3} {
    set chain_elements($chain) {}
    if {[catch {
        set in_pad  [pad_of_port $in_port]
        set out_pad [pad_of_port $out_port]
    } message]} {
        lappend chain_errors "chain $chain: $message"
        continue
    }
    set net [pin_net $in_pad p2c]
    set last $in_port
    set visited [dict create]
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] == 0} {
            lappend chain_errors "chain $chain ($in_port) breaks after $last"
            break
        }
        if {[llength $next] > 1} {
            lappend chain_errors "chain $chain forks after $last into [llength $next] scan inputs"
            break
        }
        set inst [lindex $next 0]
        if {[[$inst getMaster] isPad]} {
            if {$inst ne $out_pad} {
                lappend chain_errors "chain $chain ends at [plain [$inst getName]], not at $out_port"
            } else {
                incr traced
            }
            break
        }
        if {[dict exists $visited $inst]} {
            lappend chain_errors "chain $chain loops at [plain [$inst getName]]"
            break
        }
        dict set visited $inst 1
        lappend chain_elements($chain) $inst
        set last [plain [$inst getName]]
        set net [pin_net $inst Q]
    }
}
set chains_whole [expr {$traced == 4 && [llength $chain_errors] == 0}]

proc chain_flops {chain} {
    set flops {}
    foreach inst $::chain_elements($chain) {
        if {[[$inst getMaster] getName] ne $::lockup_master} {
            lappend flops $inst
        }
    }
    return $flops
}

check scan_chains {
    set problems $chain_errors
    set on_chain 0
    foreach chain {0 1 2 3} {
        incr on_chain [llength [chain_flops $chain]]
    }
    if {$chains_whole && $on_chain != [llength $scan_flops]} {
        lappend problems "[expr {[llength $scan_flops] - $on_chain}] of [llength $scan_flops] scan flops are on no chain"
    }
    set problems
}

check scan_balance {
    if {!$chains_whole} {
        error "chains are not whole"
    }
    set lengths {}
    foreach chain {0 1 2 3} {
        lappend lengths [llength [chain_flops $chain]]
    }
    set sorted [lsort -integer $lengths]
    set problems {}
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        lappend problems "chain lengths $lengths differ by more than one flop"
    }
    set problems
}

# A synchronizer's first stage is the stage1 register of a synchronizer
# wrapper, or any flop whose data comes from a tie cell or from a flop of
# another clock domain.
check scan_chain_ends {
    if {!$chains_whole} {
        error "chains are not whole"
    }
    set problems {}
    foreach chain {0 1 2 3} {
        set last [lindex [chain_flops $chain] end]
        set name [plain [$last getName]]
        set source [source_behind_buffers [pin_net $last D]]
        set reason ""
        if {[regexp {\.stage1(\$|_reg|$)} $name]} {
            set reason "a synchronizer's first stage"
        } elseif {$source ne "NULL" && [string match *tie* [[$source getMaster] getName]]} {
            set reason "a flop with constant data"
        } elseif {$source ne "NULL" && [[$source getMaster] isCore] && [[$source getMaster] isSequential]
                && [lindex [clock_of $source] 0] ne [lindex [clock_of $last] 0]} {
            set reason "a flop fed from another clock domain"
        }
        if {$reason ne ""} {
            lappend problems "chain $chain ends on $name, $reason"
        }
    }
    set problems
}

# A rising-edge flop followed by a rising-edge flop of another domain needs
# a lockup latch between them, open while the first flop's clock is low.
# After a falling-edge flop the next capture is half a period later, which
# covers the skew without one.
check scan_lockups {
    if {!$chains_whole} {
        error "chains are not whole"
    }
    set problems {}
    foreach chain {0 1 2 3} {
        set previous ""
        set latch ""
        foreach inst $chain_elements($chain) {
            if {[[$inst getMaster] getName] eq $lockup_master} {
                set latch $inst
                continue
            }
            lassign [clock_of $inst] domain inversions
            if {$domain eq ""} {
                lappend problems "[plain [$inst getName]] has no clock pad"
            }
            if {$previous ne ""} {
                lassign [clock_of $previous] previous_domain previous_inversions
                if {$domain ne $previous_domain && $previous_inversions % 2 == 0 && $inversions % 2 == 0} {
                    if {$latch eq ""} {
                        lappend problems "chain $chain: no lockup latch between [plain [$previous getName]] and [plain [$inst getName]]"
                    } elseif {[clock_of $latch] ne [list $previous_domain $previous_inversions]} {
                        lappend problems "chain $chain: [plain [$latch getName]] is not gated by the clock of [plain [$previous getName]]"
                    }
                }
            }
            set previous $inst
            set latch ""
        }
    }
    set problems
}

# Scan enable of flops and clock gates
check scan_enable {
    set problems {}
    set enable_pad [pad_of_port scan_en]
    set gates {}
    foreach inst [$block getInsts] {
        if {[has_pins [$inst getMaster] [list GATE CLK GCLK $scan_enable_pin]]} {
            lappend gates $inst
        }
    }
    foreach inst [concat $scan_flops $gates] {
        set source [source_behind_buffers [pin_net $inst $scan_enable_pin]]
        if {$source ne $enable_pad} {
            lappend problems "[plain [$inst getName]] $scan_enable_pin is not driven from [plain [$enable_pad getName]]"
        }
    }
    set problems
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The router's layer range is kept in the database, not in DEF, so a DEF
# is judged by the settings and its signal wires alone.
check routing_layers {
    set problems {}
    set planned {Metal1 Metal2 Metal3 Metal4 Metal5}
    if {$signal_layers ne $planned || $min_signal_layer ne "Metal1" || $max_signal_layer ne "Metal5"} {
        lappend problems "settings give signal layers $min_signal_layer to $max_signal_layer ($signal_layers)"
    }
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set bottom_level [[$tech findLayer Metal1] getRoutingLevel]
    if {[$block getMaxRoutingLayer] > 0} {
        if {[$block getMinRoutingLayer] != $bottom_level || [$block getMaxRoutingLayer] != $top_level} {
            lappend problems "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
        }
    } elseif {[file extension $layout] eq ".odb"} {
        lappend problems "the database holds no routing layer range"
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] eq "NULL"} {
            continue
        }
        $decoder begin [$net getWire]
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[plain [$net getName]] is routed on [$layer getName]"
                break
            }
        }
    }
    set problems
}

if {$failures > 0} {
    exit 1
}
