# ----------------------------------------------------------------------------
# ungate_clock.tcl    Layout netlist with clock gates held open
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/ungate_clock.tcl IN.v OUT.v [GATE_PATTERN]
# Every sg13g2_slgcp_1 whose instance name matches the glob pattern gets
# its enable tied high.

lassign $argv in_file out_file pattern
if {$out_file eq ""} {
    error "usage: ungate_clock.tcl IN.v OUT.v \[GATE_PATTERN\]"
}
if {$pattern eq ""} {
    set pattern {u_core.u_engine\[0\].*}
}

set handle [open $in_file]
set text [read $handle]
close $handle

# Instances are escaped identifiers, and each statement ends at the first
# semicolon.
set held 0
set start 0
while {[set start [string first "sg13g2_slgcp_1 \\" $text $start]] >= 0} {
    set name_start [expr {$start + [string length "sg13g2_slgcp_1 \\"]}]
    set name_end [expr {[string first " " $text $name_start] - 1}]
    set name [string range $text $name_start $name_end]
    set end [string first ";" $text $start]
    if {[string match $pattern $name]} {
        set statement [string range $text $start $end]
        if {[regsub {\.GATE\([^()]*\)} $statement {.GATE(1'b1)} statement] != 1} {
            error "$name has no GATE connection"
        }
        set text [string replace $text $start $end $statement]
        set end [expr {$start + [string length $statement] - 1}]
        incr held
    }
    set start [expr {$end + 1}]
}
if {$held == 0} {
    error "no clock gate matches $pattern in $in_file"
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "$pattern: enable tied high on $held clock gates"
