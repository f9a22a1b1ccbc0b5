# ----------------------------------------------------------------------------
# units.tcl    Units of the core and their places in the floorplan
# ----------------------------------------------------------------------------

# Every box is found from the placed SRAMs and the core area.

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Boxes of one engine's SRAMs, by kind (ring, even, odd)
proc stack_boxes {engine} {
    global ring_master bank_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "u_engine\\\[$engine\\\]\\.(.*)" $name -> rest]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master eq $ring_master} {
            dict set found ring [box_of $inst]
        } elseif {$master eq $bank_master && [regexp {u_bank_(even|odd)} $rest -> kind]} {
            dict set found $kind [box_of $inst]
        }
    }
    return $found
}

# Box around all SRAMs of one engine
proc stack_outline {engine} {
    set xs {}
    set ys {}
    dict for {kind box} [stack_boxes $engine] {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Target box of every unit, as a dict of name to {x0 y0 x1 y1} in DBU
proc unit_boxes {} {
    global stack_corner receiver_depth scan_depth spi_depth readout_depth merge_width merge_height
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set core_x1 [$core xMax]
    set core_y1 [$core yMax]

    # Central band on each side, between the stacks in its corners
    set band(west) [list $core_y0 $core_y1]
    set band(east) [list $core_y0 $core_y1]
    set north_y0 $core_y1
    set gap_x0 $core_x0
    set gap_x1 $core_x1
    set boxes [dict create]
    foreach engine [engine_numbers] {
        lassign [split $stack_corner($engine) _] vertical horizontal
        lassign [stack_outline $engine] x0 y0 x1 y1
        lassign $band($horizontal) low high
        if {$vertical eq "north"} {
            set band($horizontal) [list $low [expr {min($high, $y0)}]]
            set north_y0 [expr {min($north_y0, $y0)}]
            if {$horizontal eq "west"} {
                set gap_x0 [expr {max($gap_x0, $x1)}]
            } else {
                set gap_x1 [expr {min($gap_x1, $x0)}]
            }
        } else {
            set band($horizontal) [list [expr {max($low, $y1)}] $high]
        }

        # Bank pipelines fill the channel between the even and odd bank.
        set sram [stack_boxes $engine]
        lassign [dict get $sram even] even_x0 even_y0 even_x1 even_y1
        lassign [dict get $sram odd] odd_x0 odd_y0 odd_x1 odd_y1
        dict set boxes banks_$engine [list [expr {min($even_x0, $odd_x0)}] [expr {min($even_y1, $odd_y1)}] \
                                           [expr {max($even_x1, $odd_x1)}] [expr {max($even_y0, $odd_y0)}]]

        # Scan logic lies on the ring's pin edge, which faces the core centre.
        lassign [dict get $sram ring] ring_x0 ring_y0 ring_x1 ring_y1
        if {$vertical eq "north"} {
            dict set boxes scan_$engine [list $ring_x0 [expr {$ring_y0 - [dbu $scan_depth]}] $ring_x1 $ring_y0]
        } else {
            dict set boxes scan_$engine [list $ring_x0 $ring_y1 $ring_x1 [expr {$ring_y1 + [dbu $scan_depth]}]]
        }
    }

    set depth [dbu $receiver_depth]
    dict set boxes receiver_a [list $core_x0 [lindex $band(west) 0] [expr {$core_x0 + $depth}] [lindex $band(west) 1]]
    dict set boxes receiver_b [list [expr {$core_x1 - $depth}] [lindex $band(east) 0] $core_x1 [lindex $band(east) 1]]
    set spi_y0 [expr {max($north_y0, $core_y1 - [dbu $spi_depth])}]
    dict set boxes spi [list $gap_x0 $spi_y0 $gap_x1 $core_y1]
    dict set boxes readout [list $gap_x0 [expr {$spi_y0 - [dbu $readout_depth]}] $gap_x1 $spi_y0]

    set centre_x [expr {($core_x0 + $core_x1) / 2}]
    set centre_y [expr {($core_y0 + $core_y1) / 2}]
    set half_width [expr {[dbu $merge_width] / 2}]
    set half_height [expr {[dbu $merge_height] / 2}]
    dict set boxes merge [list [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
                               [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]]
    return $boxes
}

# Registers of a unit. Scan and bank units end in the engine's number.
proc unit_registers {unit} {
    global unit_pattern
    if {[regexp {^(scan|banks)_([0-9]+)$} $unit -> kind engine]} {
        set pattern [string map [list ENGINE $engine] $unit_pattern($kind)]
    } else {
        set pattern $unit_pattern($unit)
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]
            && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Registers of a unit and the logic that feeds them alone: a cell joins
# when every load of its outputs is already in the unit.
proc unit_cells {unit} {
    set members [dict create]
    set queue {}
    foreach inst [unit_registers $unit] {
        dict set members $inst 1
        lappend queue $inst
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $members $source] || ![$master isCore] || [$master isSequential]} {
                continue
            }
            set owned 1
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                        set owned 0
                        break
                    }
                }
                if {[[$output getNet] getBTermCount] > 0} {
                    set owned 0
                }
            }
            if {$owned} {
                dict set members $source 1
                lappend queue $source
            }
        }
    }
    return [dict keys $members]
}

