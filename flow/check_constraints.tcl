# ----------------------------------------------------------------------------
# check_constraints.tcl    Constraints of one mode on the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set stage $::env(CHECK_STAGE)

read_libraries
read_db $flow_dir/$stage.odb
read_constraints $::env([string toupper $mode]_SDC)

# Every endpoint must be timed. The report names one pin or port on
# each indented line.
set report $report_dir/${stage}_${mode}_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report

set file [open $report]
set unconstrained 0
foreach line [split [read $file] "\n"] {
    if {[string match " *" $line] && [string trim $line] ne ""} {
        incr unconstrained
    }
}
close $file

if {$unconstrained > 0} {
    error "$mode: $unconstrained unconstrained endpoints, listed in $report"
}
puts "$mode: constraints read with every query matched, no unconstrained endpoint"
