# ----------------------------------------------------------------------------
# power_units.tcl    Window power by unit and by kind
# ----------------------------------------------------------------------------

set clock_gate_pattern sg13g2_slgcp_*
set ring_pattern       RM_IHPSG13_1P_64x64*
set bank_pattern       RM_IHPSG13_2P_256x32*
set spare_pattern      {^(spare_|clock_gate_spares)}

set kinds          {clock_tree reg_clock reg_data logic ring_sram bank_sram pads other}
set standard_kinds {clock_tree reg_clock reg_data logic}
set list_length    15

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------

# Unit of a hierarchical name or of a spare cell, or nothing for another
# name at the top
proc name_unit {name} {
    if {[regexp $::spare_pattern $name]} {
        return spares
    }
    if {[regexp {^u_core\.u_engine\[(\d+)\]\.u_(scan|ring|bank_even|bank_odd)\.} $name -> engine part]} {
        return engine$engine.$part
    }
    if {[regexp {^u_core\.u_engine\[(\d+)\]\.} $name -> engine]} {
        return engine$engine.other
    }
    if {[regexp {^u_core\.u_(rx_a|rx_b|fifo_a|fifo_b|merge|readout|regs|spi)\.} $name -> unit]} {
        return $unit
    }
    if {[string match u_core.* $name]} {
        return core_other
    }
    return ""
}

proc unit_order {units} {
    set engines {}
    foreach unit $units {
        if {[regexp {^engine(\d+)\.} $unit -> engine] && $engine ni $engines} {
            lappend engines $engine
        }
    }
    set order {rx_a rx_b fifo_a fifo_b merge}
    foreach engine [lsort -integer $engines] {
        foreach part {scan ring bank_even bank_odd other} {
            lappend order engine$engine.$part
        }
    }
    lappend order readout regs spi core_other top spares clock_tree fill_decap unassigned
    set found {}
    foreach unit $order {
        if {$unit in $units} {
            lappend found $unit
        }
    }
    return $found
}

proc odb_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Inputs that carry the clock through a tree cell: never a gate's enable
# or a mux select
proc clock_inputs {inst} {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        sg13g2_slgcp_*    {set pins CLK}
        sg13g2_mux2_*     {set pins {A0 A1}}
        sg13g2_buf_*      -
        sg13g2_inv_*      -
        sg13g2_dlygate*   {set pins A}
        default           {return {}}
    }
    return [lmap pin $pins {$inst findITerm $pin}]
}

# Every cell between a clock source and a register, latch or SRAM clock
# pin, found backward from those pins through clock inputs alone.
# Parents are the tree cells above a tree cell, or the name of its pad or
# port.
proc find_clock_tree {} {
    set ::tree_parents [dict create]
    set ::clock_sources [dict create]
    set ::clock_stops [dict create]
    set queue {}
    foreach pin [all_registers -clock_pins] {
        lappend queue [sta::sta_to_db_pin $pin]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$net getBTermCount] > 0} {
                dict incr ::clock_sources "port [$net getName]"
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]]} {
            dict incr ::clock_sources "pad [odb_name $inst]"
            continue
        }
        set inputs [clock_inputs $inst]
        if {[llength $inputs] == 0} {
            dict lappend ::clock_stops [$master getName] [odb_name $inst]
            continue
        }
        if {[dict exists $::tree_parents $inst]} {
            continue
        }
        dict set ::tree_parents $inst {}
        foreach input $inputs {
            lappend queue $input
        }
    }

    # Parents once every tree cell is known
    dict for {inst parents} $::tree_parents {
        foreach input [clock_inputs $inst] {
            set net [$input getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} {
                dict lappend ::tree_parents $inst [expr {$net eq "NULL" ? "open" : "port [$net getName]"}]
            } elseif {[dict exists $::tree_parents [$driver getInst]]} {
                dict lappend ::tree_parents $inst [$driver getInst]
            } else {
                dict lappend ::tree_parents $inst "pad [odb_name [$driver getInst]]"
            }
        }
    }
}

# Group of a tree cell: the highest clock gate above it, else the nearest
# clock mux, else its pad. The first clock input leads upward.
proc clock_tree_group {inst} {
    set gate ""
    set mux ""
    while {[dict exists $::tree_parents $inst]} {
        set master [[$inst getMaster] getName]
        if {[string match $::clock_gate_pattern $master]} {
            set gate [regsub {\.u_cell$} [odb_name $inst] {}]
        } elseif {$mux eq "" && [string match sg13g2_mux2_* $master]} {
            set mux [odb_name $inst]
        }
        set inst [lindex [dict get $::tree_parents $inst] 0]
    }
    if {$gate ne ""} {
        return $gate
    }
    if {$mux ne ""} {
        return "below $mux"
    }
    return "trunk from [lindex $inst end]"
}

# Units that each tree cell feeds, gathered upward from the clock pins
proc clock_tree_feeds {} {
    set ::tree_feeds [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {![dict exists $::seed_unit [$iterm getInst]] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set unit [dict get $::seed_unit [$iterm getInst]]
        set queue [list [[$net getFirstOutput] getInst]]
        while {[llength $queue] > 0} {
            set queue [lassign $queue inst]
            if {![dict exists $::tree_parents $inst]
                || ([dict exists $::tree_feeds $inst] && $unit in [dict get $::tree_feeds $inst])} {
                continue
            }
            dict lappend ::tree_feeds $inst $unit
            lappend queue {*}[dict get $::tree_parents $inst]
        }
    }
}

# ----------------------------------------------------------------------------
# Units of unnamed cells
# ----------------------------------------------------------------------------

# Most common unit among cells already placed in a unit. A tie goes to
# the first unit in name order, so that every run gives the same answer.
proc majority {neighbours} {
    set count [dict create]
    foreach neighbour $neighbours {
        if {$neighbour eq "top"} {
            dict incr count top
        } elseif {[dict exists $::seed_unit $neighbour]} {
            dict incr count [dict get $::seed_unit $neighbour]
        }
    }
    set best ""
    set best_count 0
    foreach unit [lsort [dict keys $count]] {
        if {[dict get $count $unit] > $best_count} {
            set best $unit
            set best_count [dict get $count $unit]
        }
    }
    return $best
}

# Rounds of majority votes, each on the units of the round before, so that
# the nearest named cells decide
proc vote_rounds {pending neighbours} {
    while {[llength $pending] > 0} {
        set found {}
        set left {}
        foreach inst $pending {
            set unit [majority [dict get $neighbours $inst]]
            if {$unit eq ""} {
                lappend left $inst
            } else {
                lappend found $inst $unit
            }
        }
        if {[llength $found] == 0} {
            break
        }
        dict for {inst unit} $found {
            dict set ::seed_unit $inst $unit
        }
        set pending $left
    }
    return $pending
}

# ----------------------------------------------------------------------------
# Kinds and units of every cell
# ----------------------------------------------------------------------------

proc prepare_breakdown {} {
    set block [ord::get_db_block]
    find_clock_tree

    # Kind and named unit. seed_unit is the unit by name that the votes
    # count, which a clock gate has as well. unit_of is the unit reported.
    set ::kind_of [dict create]
    set ::unit_of [dict create]
    set ::seed_unit [dict create]
    set ::cell_outputs [dict create]
    set ::registers {}
    set ::power_cells {}
    set unnamed {}
    set loads [dict create]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set type [$master getType]
        set name [odb_name $inst]
        set unit [name_unit $name]
        lappend ::power_cells $inst [sta::db_to_sta_inst $inst]

        if {$type eq "CORE_SPACER"} {
            dict set ::kind_of $inst logic
            dict set ::unit_of $inst fill_decap
            continue
        }
        if {[string match PAD* $type]} {
            dict set ::kind_of $inst pads
            set unit top
        } elseif {[string match BLOCK* $type]} {
            if {[string match $::ring_pattern $master_name]} {
                dict set ::kind_of $inst ring_sram
            } elseif {[string match $::bank_pattern $master_name]} {
                dict set ::kind_of $inst bank_sram
            } else {
                dict set ::kind_of $inst other
            }
        } elseif {![string match CORE* $type]} {
            dict set ::kind_of $inst other
            set unit top
        } elseif {[dict exists $::tree_parents $inst]} {
            dict set ::kind_of $inst clock_tree
        } elseif {[$master isSequential] && ![string match $::clock_gate_pattern $master_name]} {
            dict set ::kind_of $inst register
            lappend ::registers $inst
            if {$unit eq ""} {
                set unit top
            }
        } else {
            dict set ::kind_of $inst logic
        }
        if {$unit ne ""} {
            dict set ::seed_unit $inst $unit
        }
        if {[dict get $::kind_of $inst] eq "clock_tree"} {
            dict set ::unit_of $inst clock_tree
        } elseif {$unit ne ""} {
            dict set ::unit_of $inst $unit
        } else {
            lappend unnamed $inst
        }

        # Connections, for the votes and the nets
        set cell_loads {}
        set cell_drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                dict lappend ::cell_outputs $inst $iterm
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend cell_loads [$load getInst]
                    }
                }
                if {[$net getBTermCount] > 0} {
                    lappend cell_loads top
                }
            } elseif {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend cell_drivers [$driver getInst]
                } elseif {[$net getBTermCount] > 0} {
                    lappend cell_drivers top
                }
            }
        }
        dict set loads $inst $cell_loads
        dict set drivers $inst $cell_drivers
    }

    # Unnamed cells take the unit of their loads, then of their drivers.
    set ::unnamed_count [llength $unnamed]
    set left [vote_rounds $unnamed $loads]
    set ::backward_count [expr {$::unnamed_count - [llength $left]}]
    set left [vote_rounds $left $drivers]
    set ::forward_count [expr {$::unnamed_count - $::backward_count - [llength $left]}]
    foreach inst $unnamed {
        if {[dict exists $::seed_unit $inst]} {
            dict set ::unit_of $inst [dict get $::seed_unit $inst]
        } else {
            dict set ::unit_of $inst unassigned
        }
    }
    set ::unassigned_cells [llength $left]

    # Clock groups
    clock_tree_feeds
    set ::clock_group [dict create]
    set ::clock_feed [dict create]
    foreach inst [dict keys $::tree_parents] {
        dict set ::clock_group $inst [clock_tree_group $inst]
        set feeds [expr {[dict exists $::tree_feeds $inst] ? [dict get $::tree_feeds $inst] : {}}]
        if {[llength $feeds] == 1} {
            dict set ::clock_feed $inst [lindex $feeds 0]
        } else {
            dict set ::clock_feed $inst shared
        }
    }

    # Pins whose activity is cleared for the clock part of the registers
    set ::register_pins {}
    foreach inst $::registers {
        set clock_pins 0
        foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
            if {[get_property $pin is_register_clock]} {
                incr clock_pins
            } else {
                lappend ::register_pins $pin
            }
        }
        if {$clock_pins != 1} {
            error "register [odb_name $inst] has $clock_pins clock pins"
        }
    }
}

# ----------------------------------------------------------------------------
# Power of one window
# ----------------------------------------------------------------------------

# Switching power of each net: that of its driver, shared out by
# capacitance times activity where the driver has several outputs
proc net_power {power_name scene} {
    upvar $power_name power
    set nets [dict create]
    dict for {inst outputs} $::cell_outputs {
        set switching [lindex $power($inst) 1]
        if {$switching == 0.0} {
            continue
        }
        if {[llength $outputs] == 1} {
            dict set nets [lindex $outputs 0] $switching
            continue
        }
        set weights {}
        foreach iterm $outputs {
            set pin [sta::db_to_sta_pin $iterm]
            set net [get_nets -of_objects $pin]
            lappend weights [expr {[$net capacitance $scene max] * [lindex [get_property $pin activity] 0]}]
        }
        set sum [tcl::mathop::+ {*}$weights]
        foreach iterm $outputs weight $weights {
            set share [expr {$sum > 0.0 ? $weight / $sum : 1.0 / [llength $outputs]}]
            dict set nets $iterm [expr {$switching * $share}]
        }
    }
    return $nets
}

# Power of every cell, by unit and kind. Register clock power is taken
# again with all register pins but the clock pins held still, and those
# activities stay until the next dump is read.
proc window_breakdown {window} {
    global breakdown
    set scene [sta::cmd_scene]
    foreach {inst cell} $::power_cells {
        set power($inst) [sta::instance_power $cell $scene]
    }

    set_power_activity -pins $::register_pins -activity 0 -duty 0
    set moving 0
    foreach pin $::register_pins {
        if {[lindex [get_property $pin activity] 0] != 0.0} {
            incr moving
        }
    }
    if {$moving > 0} {
        error "$moving register pins kept their activity from the dump"
    }
    set is_register [dict create]
    foreach inst $::registers {
        set clock($inst) [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 0]
        dict set is_register $inst 1
    }
    set moved 0.0
    foreach {inst cell} $::power_cells {
        if {![dict exists $is_register $inst]} {
            set after [lindex [sta::instance_power $cell $scene] 3]
            set moved [expr {max($moved, abs($after - [lindex $power($inst) 3]))}]
        }
    }
    dict set ::split_check $window moved $moved

    # Unit and kind table
    set table [dict create]
    set negative 0
    set negative_sum 0.0
    set register_sum 0.0
    set clock_sum 0.0
    foreach {inst cell} $::power_cells {
        set unit [dict get $::unit_of $inst]
        set kind [dict get $::kind_of $inst]
        set total [lindex $power($inst) 3]
        if {$kind eq "register"} {
            set data [expr {$total - $clock($inst)}]
            if {$data < 0.0} {
                incr negative
                set negative_sum [expr {$negative_sum + $data}]
            }
            dict set table $unit reg_clock [expr {[dict_value $table $unit reg_clock] + $clock($inst)}]
            dict set table $unit reg_data [expr {[dict_value $table $unit reg_data] + $data}]
            set register_sum [expr {$register_sum + $total}]
            set clock_sum [expr {$clock_sum + $clock($inst)}]
        } else {
            dict set table $unit $kind [expr {[dict_value $table $unit $kind] + $total}]
        }
    }
    set breakdown($window) $table
    dict set ::split_check $window negative $negative
    dict set ::split_check $window negative_sum $negative_sum
    dict set ::split_check $window register $register_sum
    dict set ::split_check $window clock $clock_sum

    # Clock tree by gate group and by the units fed
    set ::clock_groups($window) [dict create]
    set ::clock_feeds($window) [dict create]
    dict for {inst group} $::clock_group {
        set total [lindex $power($inst) 3]
        dict set ::clock_groups($window) $group [expr {[dict_value $::clock_groups($window) $group] + $total}]
        set feed [dict get $::clock_feed $inst]
        dict set ::clock_feeds($window) $feed [expr {[dict_value $::clock_feeds($window) $feed] + $total}]
    }

    # Nets of highest switching power
    set rows {}
    dict for {iterm switching} [net_power power $scene] {
        lappend rows [list $iterm $switching]
    }
    set ::top_nets($window) {}
    set period [tcl::mathfunc::min {*}[lmap sdc_clock [all_clocks] {get_property $sdc_clock period}]]
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$::list_length - 1}]] {
        lassign $row iterm switching
        set pin [sta::db_to_sta_pin $iterm]
        set net [get_nets -of_objects $pin]
        set inst [$iterm getInst]
        lappend ::top_nets($window) [list [get_full_name $net] \
            "[odb_name $inst]/[[$iterm getMTerm] getName]" [dict get $::unit_of $inst] \
            [expr {[$net capacitance $scene max] * 1e15}] \
            [expr {[lindex [get_property $pin activity] 0] * $period * 1e-9}] $switching]
    }
    set ::activity_period $period

    # Register groups of highest power
    set groups [dict create]
    foreach inst $::registers {
        set name [regsub {\[\d+\]$} [regsub {\$.*$} [odb_name $inst] {}] {}]
        set group [list 0 0.0 0.0]
        if {[dict exists $groups $name]} {
            set group [dict get $groups $name]
        }
        lassign $group bits clock_power total_power
        dict set groups $name [list [incr bits] [expr {$clock_power + $clock($inst)}] \
            [expr {$total_power + [lindex $power($inst) 3]}] [dict get $::unit_of $inst]]
    }
    set rows {}
    dict for {name group} $groups {
        lappend rows [list $name {*}$group]
    }
    set ::top_groups($window) [lrange [lsort -real -decreasing -index 3 $rows] 0 [expr {$::list_length - 1}]]
}

proc dict_value {table args} {
    if {[dict exists $table {*}$args]} {
        return [dict get $table {*}$args]
    }
    return 0.0
}

# Sum of the kinds given over every unit of a window
proc kind_sum {window kinds} {
    set sum 0.0
    dict for {unit row} $::breakdown($window) {
        foreach kind $kinds {
            set sum [expr {$sum + [dict_value $row $kind]}]
        }
    }
    return $sum
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mw {watts} {
    return [format %.4f [expr {1e3 * $watts}]]
}

proc report_breakdown {windows} {
    set cells [dict create]
    dict for {inst unit} $::unit_of {
        dict incr cells $unit
    }
    set units [unit_order [dict keys $cells]]
    set column "%-18s %7s"
    foreach kind [concat $::kinds total] {
        append column " %10s"
    }

    note "Power by kind"
    note ""
    note "Each kind is summed over the window below, in mW and as a share of the"
    note "window's total. The first four kinds are the standard cells of the verdict."
    note ""
    note [format "%-16s %10s %6s %10s %6s %10s %6s" kind {*}[concat {*}[lmap window $windows {list $window %}]]]
    foreach kind $::kinds {
        set line [format "%-16s" $kind]
        foreach window $windows {
            set value [kind_sum $window $kind]
            append line [format " %10s %6.1f" [mw $value] [expr {100.0 * $value / [kind_sum $window $::kinds]}]]
        }
        note $line
    }
    foreach {label kinds} [list "standard cells" $::standard_kinds total $::kinds] {
        set line [format "%-16s" $label]
        foreach window $windows {
            set value [kind_sum $window $kinds]
            append line [format " %10s %6.1f" [mw $value] [expr {100.0 * $value / [kind_sum $window $::kinds]}]]
        }
        note $line
    }
    note ""

    foreach window $windows {
        note "Power by unit and kind, $window window (mW)"
        note ""
        note [format $column unit cells {*}$::kinds total]
        set totals [dict create]
        foreach unit $units {
            set row [dict_value $::breakdown($window) $unit]
            set values {}
            set sum 0.0
            foreach kind $::kinds {
                if {[dict exists $row $kind]} {
                    set value [dict get $row $kind]
                    lappend values [mw $value]
                    set sum [expr {$sum + $value}]
                    dict set totals $kind [expr {[dict_value $totals $kind] + $value}]
                } else {
                    lappend values -
                }
            }
            note [format $column $unit [dict get $cells $unit] {*}$values [mw $sum]]
        }
        set values [lmap kind $::kinds {mw [dict_value $totals $kind]}]
        note [format $column total [dict size $::unit_of] {*}$values [mw [kind_sum $window $::kinds]]]
        note ""
    }

    note "Clock tree power by gate group (mW)"
    note ""
    note "A group is the highest clock gate above a tree cell, the gate included,"
    note "or else the clock mux or pad above it."
    note ""
    clock_table ::clock_groups ::clock_group $windows
    note "Clock tree power by the units that a tree cell feeds (mW)"
    note ""
    clock_table ::clock_feeds ::clock_feed $windows

    foreach window $windows {
        note "Nets of highest switching power, $window window"
        note ""
        note [format "Activity is in transitions per %.3f ns, the shortest clock period." $::activity_period]
        note ""
        note [format "%-44s %-48s %-16s %8s %9s %9s" net driver unit cap_fF activity mW]
        foreach row $::top_nets($window) {
            lassign $row net driver unit cap activity switching
            note [format "%-44s %-48s %-16s %8.1f %9.4f %9s" $net $driver $unit $cap $activity [mw $switching]]
        }
        note ""
    }

    foreach window $windows {
        note "Register groups of highest power, $window window (mW)"
        note ""
        note [format "%-56s %-16s %5s %9s %9s %9s" group unit bits clock data total]
        foreach row $::top_groups($window) {
            lassign $row name bits clock total unit
            note [format "%-56s %-16s %5d %9s %9s %9s" $name $unit $bits [mw $clock] \
                [mw [expr {$total - $clock}]] [mw $total]]
        }
        note ""
    }
}

proc clock_table {power_name label_name windows} {
    upvar $power_name power
    upvar $label_name label
    set cells [dict create]
    dict for {inst group} $label {
        dict incr cells $group
    }
    set sort_window [lindex $windows 1]
    set groups [lsort -real -decreasing -stride 2 -index 1 $power($sort_window)]
    note [format "%-44s %6s [join [lrepeat [llength $windows] %10s]]" group cells {*}$windows]
    foreach {group value} $groups {
        note [format "%-44s %6d [join [lrepeat [llength $windows] %10s]]" $group [dict get $cells $group] \
            {*}[lmap window $windows {mw [dict get $power($window) $group]}]]
    }
    note ""
}

# How the split was made, and its checks
proc report_method {windows} {
    set logic_cells 0
    set unassigned_cells 0
    dict for {inst unit} $::unit_of {
        if {[dict get $::kind_of $inst] eq "logic" && $unit ne "fill_decap"} {
            incr logic_cells
            if {$unit eq "unassigned"} {
                incr unassigned_cells
            }
        }
    }
    note "Method"
    note ""
    note "The clock tree is every buffer, inverter, delay cell, clock gate and"
    note "clock mux found backward from the register, latch and SRAM clock pins"
    note "through clock inputs alone. It has [dict size $::tree_parents] cells, and its sources are"
    note "[join [lsort [dict keys $::clock_sources]] {, }]."
    dict for {master names} $::clock_stops {
        set names [lsort -unique $names]
        note "The walk also ended at [llength $names] cells of $master ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])."
    }
    note ""
    note "Register clock power is the internal power of each flop and latch with"
    note "every pin but its clock pin set to activity 0 and duty 0, taken after"
    note "the full power of the window. Register data power is the rest of the"
    note "register's total (data, output switching and leakage)."
    note ""
    note "Cells under u_core take the unit of their name, and spare cells form"
    note "the unit spares. Each other cell takes the most common unit among the"
    note "cells that it drives, in rounds backward from the named cells"
    note "($::backward_count cells), then among its drivers ($::forward_count cells). Fill and decap"
    note "cells have no signal pins and form a row of their own."
    note [format "%d of %d logic cells (%.2f%%) are left without a unit." $unassigned_cells $logic_cells \
        [expr {100.0 * $unassigned_cells / max(1, $logic_cells)}]]
    note ""
    note "Checks of the split in each window:"
    note ""
    note [format "%-10s %10s %10s %10s %14s %10s" window registers clock data other_moved negative]
    foreach window $windows {
        set check [dict get $::split_check $window]
        set register [dict get $check register]
        set clock [dict get $check clock]
        note [format "%-10s %10s %10s %10s %14.3e %10d" $window [mw $register] [mw $clock] \
            [mw [expr {$register - $clock}]] [dict get $check moved] [dict get $check negative]]
    }
    note ""
    note "Other_moved is the largest change in W of any other cell's power while"
    note "the register pins were held, and negative counts registers whose clock"
    note "part exceeded their total."
    note ""
}
