# ----------------------------------------------------------------------------
# spare_reach.tcl    Spare flops against their own tied leaves
# ----------------------------------------------------------------------------

proc centre_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
}

# Every spare flop must be clocked by its own leaf buffer within the leaf
# reach, and that leaf's input must be on a tie-low net while no change
# has taken the flop. The clock pad that older callers name is not needed,
# since the leaves left the clock tree.
proc report_spare_reach {{pad ""}} {
    set block [ord::get_db_block]
    set flops 0
    set over 0
    set largest 0.0
    foreach inst [$block getInsts] {
        if {![string match $::spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        incr flops
        set name [$inst getName]
        set leaf [$block findInst ${name}_leaf]
        set clock_net [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || $clock_net eq "NULL" || [[$leaf findITerm X] getNet] ne $clock_net} {
            incr over
            puts "spares: $name is not clocked by a leaf ${name}_leaf of its own"
            continue
        }

        set distance [centre_distance $inst $leaf]
        set largest [expr {max($largest, $distance)}]
        if {$distance > $::spare_leaf_reach} {
            incr over
            puts [format "spares: %s %.1f um from its leaf, over %.1f um" $name $distance $::spare_leaf_reach]
        }

        set feed [[$leaf findITerm A] getNet]
        set driver [expr {$feed eq "NULL" ? "NULL" : [$feed getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::tie_low_master} {
            incr over
            puts "spares: ${name}_leaf/A is on [expr {$feed eq "NULL" ? "no net" : [$feed getName]}], not tied low"
        }
    }
    puts [format "spares: %d spare flops, largest distance to their own leaf %.1f um, %d over %.1f um or not tied low" \
        $flops $largest $over $::spare_leaf_reach]
    return $over
}
