# ----------------------------------------------------------------------------
# break_scan_link.tcl    Layout netlist with one scan link tied low
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/break_scan_link.tcl IN.v CHAINS.txt OUT.v

lassign $argv in_file chain_file out_file

# Middle flop of chain 2
set flops {}
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^2 \d+ (\S+) flop} $line -> name]} {
        lappend flops $name
    }
}
close $handle
if {[llength $flops] == 0} {
    error "chain 2 has no flops in $chain_file"
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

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
if {[regsub {\.SCD\([^()]*\)} $statement {.SCD(1'b0)} statement] != 1} {
    error "$victim has no SCD connection"
}
set text [string replace $text $start $end $statement]

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "chain 2: $victim SCD tied low"
