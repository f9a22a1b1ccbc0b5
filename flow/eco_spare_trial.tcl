# ----------------------------------------------------------------------------
# eco_spare_trial.tcl    Patch that starts one spare flop's clock
# ----------------------------------------------------------------------------

# Sourced by eco_spares.tcl in place of a functional patch. The flop's data
# and reset pins stay tied, so only its clock changes.

# ----------------------------------------------------------------------------
# Spare flop
# ----------------------------------------------------------------------------

# TRIAL_FLOP names it, or else it is the spare flop nearest the core centre.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set trial_flop [expr {[info exists ::env(TRIAL_FLOP)] ? $::env(TRIAL_FLOP) : ""}]
if {$trial_flop eq ""} {
    set best ""
    foreach inst [$block getInsts] {
        if {![string match $spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot([$box xCenter] - $centre_x, [$box yCenter] - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set trial_flop [$inst getName]
        }
    }
    if {$trial_flop eq ""} {
        error "eco trial: no spare flop"
    }
}
set leaf [$block findInst ${trial_flop}_leaf]
if {$leaf eq "NULL"} {
    error "eco trial: $trial_flop has no leaf ${trial_flop}_leaf"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# TRIAL_CLOCK names registers whose clock the flop takes, as a pattern.
# Without it the flop takes the clock of the register nearest its leaf, on
# a leaf buffer of the tree, so that it joins the registers around it. That
# register's name goes to eco_clock as a pattern, with its glob characters
# escaped.
set reference [expr {[info exists ::env(TRIAL_CLOCK)] ? $::env(TRIAL_CLOCK) : ""}]
set reference_name $reference
if {$reference eq ""} {
    set leaf_box [$leaf getBBox]
    set best ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match $spare_prefix* [$inst getName]] || ![$master isSequential]
                || [$master getName] eq $clock_gate_cell} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "" || ![is_buffer $driver]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - [$leaf_box xCenter]) + abs([$box yCenter] - [$leaf_box yCenter])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set reference_name [string map {\\ {}} [$inst getName]]
            set reference [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} [$inst getName]]
        }
    }
}
puts "eco trial: $trial_flop takes the clock of $reference_name"

eco_clock $trial_flop $reference

# ----------------------------------------------------------------------------
# Names for the reports and checks
# ----------------------------------------------------------------------------

set tap [[$leaf findITerm A] getNet]
set notes [open $flow_dir/eco_trial.txt w]
puts $notes "flop       $trial_flop"
puts $notes "leaf       [$leaf getName]"
puts $notes "tap        [$tap getName]"
puts $notes "driver     [[net_driver $tap] getName]"
puts $notes "reference  $reference_name"
close $notes

regexp "^${spare_prefix}(\[0-9\]+)_" $trial_flop -> cluster
set taken_list [open $flow_dir/spares_taken.txt w]
puts $taken_list "# Spare cells taken by the trial, written by flow/eco_spare_trial.tcl"
puts $taken_list "# instance cell cluster farthest_um function"
puts $taken_list "$trial_flop [[[$block findInst $trial_flop] getMaster] getName] $cluster 0 clock"
close $taken_list
