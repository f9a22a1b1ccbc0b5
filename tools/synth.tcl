# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of sargasso_xch to SG13G2 cells
# ----------------------------------------------------------------------------

set top       $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first Liberty file sets the units.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)

# Pad cells are placed by hand in the RTL only. Scan flops replace the
# plain ones after the floorplan, lockup latches come with the chains, and
# clock gates come from the wrappers. sg13g2_dfrbp_2 is barred as in the
# flow platform of the kit.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_fill_*
    sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set file_list [open $::env(RTL_LIST)]
foreach line [split [read $file_list] "\n"] {
    regsub {(//|#).*} $line {} line
    foreach word $line {
        lappend sources $word
    }
}
close $file_list

read_rtl -top $top {*}$sources

# Registers keep the names and polarity of the RTL, so that the equivalence
# check and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -no_port_buffers

link_design

# Pads, the instantiated clock gates and the reset selects stay, also where
# they look idle or redundant. The wrappers name their cell u_cell.
set_dont_touch [get_cells u_pad_*]
foreach cell [get_cells -hierarchical -quiet *.u_cell] {
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_1}} {
        set_dont_touch $cell
    }
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_results                 > $out_dir/results.rpt
report_estimate                > $out_dir/estimate.rpt
report_cell_usage              > $out_dir/cell_usage.rpt
report_checks -path_count 20   > $out_dir/timing.rpt

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Logic cells are counted without buffers, ties, pads and macros, as the
# requirements count them.
array set count {logic 0 buffer 0 tie 0 pad 0 macro 0 register 0}
array set area  {logic 0 buffer 0 tie 0 pad 0 macro 0 register 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells */$master]
    set cell_area [get_property $lib_cell area]
    switch -glob $master {
        sg13g2_buf_*    { set kind buffer }
        sg13g2_tie*     { set kind tie }
        sg13g2_IOPad*   { set kind pad }
        RM_IHPSG13_*    { set kind macro }
        sg13g2_df*      { set kind register }
        default         { set kind logic }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
}

set report [open $out_dir/cell_count.txt w]
puts $report [format "%-10s %8s %12s" kind cells area_um2]
foreach kind {register logic buffer tie pad macro} {
    puts $report [format "%-10s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-10s %8d %12.1f" "counted" \
    [expr {$count(register) + $count(logic)}] \
    [expr {$area(register) + $area(logic)}]]
puts $report [format "%-10s %8d %12.1f" "std_cells" \
    [expr {$count(register) + $count(logic) + $count(buffer) + $count(tie)}] \
    [expr {$area(register) + $area(logic) + $area(buffer) + $area(tie)}]]
close $report
