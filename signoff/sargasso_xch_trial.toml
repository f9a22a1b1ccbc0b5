# ============================================================================
# sargasso_xch_trial.toml: metal-only trial that starts one spare flop
# ============================================================================

include  = "signoff/sargasso_xch.limits.toml"
design   = "design.json"
patience = 3

# The make target sets both: its build folder and the spare flop that the
# trial takes.
[vars]
build      = "build"
trial_flop = "spare_36_dfrbp_1"

[files]
synth = "$build/synth/sargasso_xch.v"
def   = "$build/eco_trial/final.def"

# ----------------------------------------------------------------------------
# Metal-only change on a copy of the release layout
# ----------------------------------------------------------------------------

# Every cell of the release keeps its master, place and orientation, fill
# and tie cells included. The clock tree gains one sink, the trial's spare
# flop, whose leaf buffer leaves its tie net for a tap of the tree. Both
# are excepted by the flop's name.
[frozen]
start  = "$build/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["$trial_flop*"]
reason = "the trial connects one spare flop's own leaf buffer to a tap of the clock tree, and that flop becomes a clock sink"

# No cell is added, removed, resized or moved. The trial changes two nets,
# the tap that gains the leaf's input and the tie net that loses it. The
# router may re-wire a neighbour beside each of them to make room, so at
# most twice that, as in the release 3.1 change.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4

# ----------------------------------------------------------------------------
# Modes of the 133.3 MHz grade, whose limits are included
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5", PORT_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Pad views at each corner
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Scan capture mode
# ----------------------------------------------------------------------------

# Capture runs at the scan clock with the tester timing of shift, because the
# tester applies one capture pulse between two shifts.
[[timing.clock]]
name           = ["clk_scan"]
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name      = "*"
modes     = ["capture"]
input_ns  = [2.0, 12.0]
output_ns = [0.0, 28.0]
load_ff   = 5000

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_status_*/pad"]
reason = "the 5 pF board load lies above the output pad's own capacitance and slew limits but inside its delay tables, which reach 10 to 30 pF"

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
