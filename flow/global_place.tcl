# ----------------------------------------------------------------------------
# global_place.tcl    Global placement of the scan netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] units.tcl]

load_stage 3_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Ports sit on the pad pins that they connect
place_io_terminals u_pad_*/pad

# Each signal port keeps one pin shape, on Metal5 over the pad's pin strip.
# The bond pad and the pad's pin strip on TopMetal2 would give every port
# two shapes, which the router's checker refuses, and both lie above the
# signal layers.
set port_layer [[[ord::get_db] getTech] findLayer $max_signal_layer]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set strip {}
    set strip_area {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set area [expr {double([$box getDX]) * [$box getDY]}]
            if {$strip_area eq {} || $area < $strip_area} {
                set strip_area $area
                set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {$strip eq {}} {
        error "port [$bterm getName] has no pin at its pad"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}$strip
    $bpin setPlacementStatus FIRM
}

# Each tied pin gets a tie cell of its own beside it
repair_tie_fanout -separation $tie_separation $tie_low_master/L_LO
repair_tie_fanout -separation $tie_separation $tie_high_master/L_HI
global_connect

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# A region holds the registers of a unit and the logic that feeds them
# alone. The placer keeps other cells out of it, so logic shared with
# other units stays at its edge.
proc guide_unit {unit box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $unit]
    foreach inst [unit_cells $unit] {
        $group addInst $inst
    }
}

set boxes [unit_boxes]

# A port's capture flops must sit at its pads to hold the port skew
# window, and the deframer and FIFO storage follow them. Left alone, the
# placer drew one receiver or the other toward the merge, up to 900 um
# from its pads, because the FIFO's read side pulls its storage inward.
guide_unit receiver_a [dict get $boxes receiver_a]
guide_unit receiver_b [dict get $boxes receiver_b]

# The SPI frame register runs on spi_sclk from the north pads and meets
# the core only through synchronizers and a register that is stable when
# read. Its pull toward the register file took it to the core centre,
# and then to the mouth of the north gap.
guide_unit spi [dict get $boxes spi]

# The merge drives one bus to the input registers of all four engines,
# which stand at the inner edges of the four stacks, so it stands at the
# core centre. Left alone, a few of its cells strayed 1,300 um. The gather
# of the readout feeds the response register beside the SPI block, while
# each pair's part of the readout joins its banks.
guide_unit merge [dict get $boxes merge]
guide_unit readout [dict get $boxes readout]

# Each bank registers its read data at the SRAM pins, which spread over
# the full length of the channel on both banks. The placer crowded the
# pipelines at the channel mouth and into the gap between the stacks.
# The ring scan reads and writes its ring over the ring's full width,
# and drifted into the gaps, which must stay open for the clock trunk,
# the bins, the readout and the test pins.
foreach engine [engine_numbers] {
    guide_unit banks_$engine [dict get $boxes banks_$engine]
    guide_unit scan_$engine [dict get $boxes scan_$engine]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# The regions steer global placement alone. Legalization would push the
# scan tree and repair buffers, which join no group, out of them.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

save_stage 4_global_place
