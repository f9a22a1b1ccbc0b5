# ----------------------------------------------------------------------------
# handoff.tcl    Abstract, parasitics and constraints of the routed chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_libraries
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The chip is sealed and filled, so each layer that it uses is blocked
# over the whole die.
set lef $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set abstract [read $file]
close $file

set die [$block getDieArea]
set die_size [format "%.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $abstract -> width height]
    || [format "%.3f %.3f" $width $height] ne $die_size} {
    error "$lef: size is not the die ($die_size um)"
}
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $abstract] {
    lappend lef_pins $name
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $lef_pins} {
        error "$lef: no pin [$bterm getName]"
    }
}
puts "abstract: die $die_size um, [llength $lef_pins] pins"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The database holds the via values of the wire estimates (2 ohm a cut on
# Via1 to Via4, against 20 in the technology LEF). The extraction takes
# via resistance from the database, so every cut layer gets its LEF value
# back first. Without this the nets read about a quarter of their
# resistance.
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $file

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $handoff_dir/${design}_typ_1p20V_25C.spef

# The platform's rules hold one nominal model, which gives the typical
# view. The slow and fast views scale every capacitance by 1.12 and 0.88,
# the spread of the kit's max and min rule sets, as the sign-off timing
# does. Resistance stays nominal in both. Net totals, ground and coupling
# values are scaled in place, and the unit stays 1 PF.
proc scale_capacitance {source target factor} {
    set input [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        set fields [split $line " "]
        if {[string index $line 0] eq "*"} {
            set section [lindex $fields 0]
            if {$section eq "*D_NET"} {
                lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
            }
        } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
            lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
        }
        puts $output [join $fields " "]
    }
    close $input
    close $output
}

foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    scale_capacitance $handoff_dir/${design}_typ_1p20V_25C.spef \
        $handoff_dir/${design}_$corner.spef $factor
}
