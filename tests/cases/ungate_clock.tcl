# ----------------------------------------------------------------------------
# ungate_clock.tcl    Layout netlist with one clock gate held open
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/ungate_clock.tcl IN.v OUT.v [GATE_INSTANCE]

lassign $argv in_file out_file victim
if {$out_file eq ""} {
    error "usage: ungate_clock.tcl IN.v OUT.v \[GATE_INSTANCE\]"
}
if {$victim eq ""} {
    set victim {u_core.u_engine[0].u_gate.u_cell}
}

set handle [open $in_file]
set text [read $handle]
close $handle

# The instance is an escaped identifier, and its statement ends at the
# first semicolon.
set start [string first "\\$victim " $text]
if {$start < 0} {
    error "$victim is not in $in_file"
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {[regsub {\.GATE\([^()]*\)} $statement {.GATE(1'b1)} statement] != 1} {
    error "$victim has no GATE connection"
}
set text [string replace $text $start $end $statement]

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "$victim: enable tied high"
