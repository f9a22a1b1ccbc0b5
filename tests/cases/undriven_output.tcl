# ----------------------------------------------------------------------------
# undriven_output.tcl    RTL copy with scan_out[3] left undriven
# ----------------------------------------------------------------------------

# Usage, from the top of the checkout: tclsh tests/cases/undriven_output.tcl OUT_DIR

lassign $argv out_dir

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# RTL copy
set copies {}
foreach line [split [read_file rtl/files.f] \n] {
    set path [string trim [regsub {//.*} $line {}]]
    if {$path eq ""} {
        continue
    }
    set text [read_file $path]
    if {[file tail $path] eq "sargasso_xch.sv"} {
        set count [regsub {assign scan_out_core = 4'b0000;} $text {assign scan_out_core[2:0] = 3'b000;} text]
        if {$count != 1} {
            error "the scan_out tie is not in $path"
        }
    }
    write_file $out_dir/$path $text
    lappend copies $out_dir/$path
}
write_file $out_dir/rtl/files.f "[join $copies \n]\n"

# File list with the copy in place of rtl/files.f
set list {}
foreach line [split [string trimright [read_file tests/xcheck.f]] \n] {
    lappend list [string map [list "-f rtl/files.f" "-f $out_dir/rtl/files.f"] $line]
}
write_file $out_dir/xcheck.f "[join $list \n]\n"
puts "scan_out\[3\] undriven in $out_dir/rtl/sargasso_xch.sv"
