# ----------------------------------------------------------------------------
# corrupt_def.tcl    Placed DEF with one floorplan or scan fault
# ----------------------------------------------------------------------------

# Usage: tclsh tests/cases/corrupt_def.tcl KIND IN.def OUT.def [CHAINS.txt]

lassign $argv kind in_file out_file chain_file

set handle [open $in_file]
set text [read $handle]
close $handle

# DEF escapes the brackets of instance names.
proc def_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc replace_once {pattern replacement} {
    upvar text text
    set count [regsub -- $pattern $text $replacement text]
    if {$count != 1} {
        error "expected one match of $pattern, found $count"
    }
}

proc quote {text} {
    return [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$ ( \\( ) \\) * \\* + \\+ ? \\? ^ \\^ | \\| \{ \\\{ \} \\\}} $text]
}

switch -- $kind {
    rotated_macro {
        # Engine 0 odd bank turned from MX to R0
        set name [def_name {u_core.u_engine[0].u_bank_odd.u_sram.u_macro}]
        replace_once "(\n\\s*- [quote $name] \[^;\]*\\)) FS ;" "\\1 N ;"
        set note "engine 0 odd bank FS -> N"
    }
    moved_pad {
        # porta_clk and clk_core pads swap places
        foreach pad {u_pad_porta_clk u_pad_clk_core} {
            if {![regexp "\n\\s*- [quote $pad] sg13g2_IOPadIn \\+ (\[A-Z\]+ \\( -?\\d+ -?\\d+ \\) \[NSEWF\]+) ;" $text -> place($pad)]} {
                error "no placement of $pad"
            }
        }
        replace_once "(\n\\s*- u_pad_porta_clk sg13g2_IOPadIn \\+ )\[^;\]*;" "\\1$place(u_pad_clk_core) ;"
        replace_once "(\n\\s*- u_pad_clk_core sg13g2_IOPadIn \\+ )\[^;\]*;" "\\1$place(u_pad_porta_clk) ;"
        set note "u_pad_porta_clk <-> u_pad_clk_core"
    }
    cut_chain {
        # Scan data pin of the middle flop of chain 1 left open
        set flops {}
        set handle [open $chain_file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^1 \d+ (\S+) flop} $line -> name]} {
                lappend flops $name
            }
        }
        close $handle
        set victim [lindex $flops [expr {[llength $flops] / 2}]]
        replace_once " \\( [quote [def_name $victim]] SCD \\)" ""
        set note "$victim SCD disconnected"
    }
    default {
        error "unknown fault $kind"
    }
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "$kind: $note"
