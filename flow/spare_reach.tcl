# ----------------------------------------------------------------------------
# spare_reach.tcl    Distance of spare flops to the free core clock
# ----------------------------------------------------------------------------

# Leaves of the free branch: nets below the clock pad, through buffers and
# the spare flops' own gate alone, that drive register clock pins
proc free_clock_leaves {pad} {
    set block [ord::get_db_block]
    set queue [list [[[$block findInst $pad] findITerm p2c] getNet]]
    set leaves {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set loads 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[$inst getName] eq $::spare_clock_gate} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[$master isSequential] && [$master getName] ne $::clock_gate_cell} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list [$driver getInst] $loads]
        }
    }
    return $leaves
}

proc centre_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
}

# Every spare flop against the nearest free leaf that can take one more load
proc report_spare_reach {pad} {
    set leaves [free_clock_leaves $pad]
    set flops 0
    set over 0
    set largest 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        incr flops
        set nearest ""
        set distance Inf
        foreach leaf $leaves {
            lassign $leaf buffer loads
            if {$loads < $::max_fanout && [centre_distance $inst $buffer] < $distance} {
                set distance [centre_distance $inst $buffer]
                set nearest [$buffer getName]
            }
        }
        set largest [expr {max($largest, $distance)}]
        if {$distance > $::spare_leaf_reach} {
            incr over
            puts [format "spares: %s %.1f um from free leaf %s, over %.1f um" \
                [$inst getName] $distance $nearest $::spare_leaf_reach]
        }
    }
    puts [format "spares: %d spare flops, %d free leaves, largest distance %.1f um, %d over %.1f um" \
        $flops [llength $leaves] $largest $over $::spare_leaf_reach]
    return $over
}
