# ----------------------------------------------------------------------------
# hold_eco.tcl    Hold ECO on the extracted routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

load_clocked_stage 7_route

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach layer $signal_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $report_dir/7_hold_eco_before_scenes.rpt

# ----------------------------------------------------------------------------
# Endpoints that miss
# ----------------------------------------------------------------------------

set misses [hold_misses $routed_hold_margin]
puts "hold eco: [dict size $misses] endpoints under $routed_hold_margin ns on the extracted routes"

if {[dict size $misses] > 0} {

    # ------------------------------------------------------------------------
    # Delay cells at the endpoints
    # ------------------------------------------------------------------------

    # Fill comes out so that the new cells find free sites beside their
    # endpoints, and goes back in once they are placed.
    remove_fillers
    global_route -start_incremental

    set new_cells {}
    set touched {}
    dict for {name slack} $misses {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < $hold_endpoint_setup} {
            error "hold eco: $name misses hold by [format %.3f $slack] ns and lacks the setup slack for a cell"
        }
        lappend touched [get_name [get_nets -of_objects $pin]]
        set cell [insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
                      -buffer_name hold_eco -net_name hold_eco]
        set inst [$block findInst [get_full_name $cell]]
        lappend new_cells $inst
        lappend touched [[[$inst findITerm X] getNet] getName]
        puts [format "hold eco: %s at %s, slack %.3f ns" [$inst getName] $name $slack]
    }

    # Only the new cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Routing of the changed nets
    # ------------------------------------------------------------------------

    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer    $max_signal_layer \
        -verbose              1
    repair_antennas $antenna_diode -ratio_margin $routed_antenna_margin -jumper_only
    detailed_route \
        -output_drc           $report_dir/7_hold_eco_drc.rpt \
        -bottom_routing_layer $min_signal_layer \
        -top_routing_layer    $max_signal_layer \
        -verbose              1
    puts "hold eco: [llength $new_cells] cells, [llength [lsort -unique $touched]] nets routed again"
}

set antenna_count [check_antennas -report_file $report_dir/7_hold_eco_antenna.rpt]
puts "antenna violations: $antenna_count"
save_stage 7_hold_eco

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scenes $report_dir/7_hold_eco_scenes.rpt
report_insertion $report_dir/7_hold_eco_insertion.rpt
report_hold_cells $report_dir/7_hold_eco_hold_cells.rpt
