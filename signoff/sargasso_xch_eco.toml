# ============================================================================
# sargasso_xch_eco.toml: sign-off configuration of the release 3.1 ECO
# ============================================================================

include = "signoff/sargasso_xch.limits.toml"
design  = "build/eco/src/design.json"
patience = 3

# The patched RTL, model, testbench and constraints are copies under
# build/eco/src, and the synthesized netlist is that of the patched RTL.
[files]
synth = "build/eco/synth/sargasso_xch.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed database of release 3.0
# ----------------------------------------------------------------------------

# Every cell of 3.0 keeps its master, place and orientation, fill and tie
# cells included. The excepted cells are the two spare flops that the patch
# takes, which join the free core-clock branch. The two spare gates that it
# takes change only their connections, which no kept item covers.
[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_35_dfrbp_1", "spare_45_dfrbp_1"]
reason = "release 3.1 is a metal-only functional ECO on the routed layout of release 3.0; the excepted cells are the two spare flops that it takes, which join the clock tree"

# Bounds from the patch (run record "Release 3.1", section 4): no cell
# added, removed, resized or moved. The patch reroutes 18 nets: its 4 new
# nets, the 6 start nets that gain or lose a pin, the 2 clock leaves and 2
# reset nets of the new flops and the 4 tie nets that the spare inputs
# leave. The router may re-wire a neighbour beside each of them to make
# room, so at most twice that.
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
max    = 36

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/eco/src/constraints/capture.sdc"]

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

# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

# The kit's standard-cell views, with the pad and bond-pad views that the
# pad ring adds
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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power: the bright-source burst of the workload run, the peak of the grid
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "burst_start_ns"
to_ns    = "burst_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement and drive scan_out then"

# ----------------------------------------------------------------------------
# Output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad", "u_pad_status_*/pad"]
reason = "the 5 pF board load lies above the output pad's own capacitance and slew limits but inside its delay tables, which reach 10 to 30 pF"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from one clock domain to the next"

# ----------------------------------------------------------------------------
# Release 3.1 against release 3.0
# ----------------------------------------------------------------------------

# A metal-only change keeps the cell area of 3.0 (953,601.5 um2), and its
# setup slack must stay at least that of 3.0.
[[goal]]
figure = "cell_area_um2"
max    = 953602

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.913

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_regs.u_sync_cs_n.stage1"]
reason = "the frame select is asynchronous to the core clock, and its rising edge starts a command"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo_a.rd_gray", "u_core.u_fifo_a.wr_gray", "u_core.u_fifo_b.rd_gray", "u_core.u_fifo_b.wr_gray"]
reason = "Gray-coded FIFO pointers between each port clock and the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx_a.drop_toggle", "u_core.u_rx_a.framing_toggle", "u_core.u_rx_b.drop_toggle", "u_core.u_rx_b.framing_toggle"]
reason = "receiver error toggles, counted by edge in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.resp_valid", "u_core.porta_release", "u_core.portb_release"]
reason = "response-valid level into the SPI clock, and each port's reset release into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo_a.storage", "u_core.u_fifo_b.storage"]
to     = ["u_core.u_fifo_a.rd_data", "u_core.u_fifo_b.rd_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.frame"]
to     = ["u_core.u_regs.cmd_op", "u_core.u_regs.cmd_addr", "u_core.u_regs.cmd_data"]
reason = "the frame register is taken after the synchronized spi_cs_n rises, which comes from a pin and not from the SPI clock domain, while spi_sclk is stopped; the testbench's register and reset runs check every frame"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_regs.resp_data"]
to     = ["u_core.u_spi.frame"]
reason = "the response word, held by the core while response-valid is high and loaded after that level is synchronized"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_regs.port_soft_n"]
reason = "a port soft reset asserts the port's reset synchronizer at once and is released by the port clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_rst_core.stage1", "u_core.u_rst_core.stage2", "u_core.u_rst_porta.stage1", "u_core.u_rst_porta.stage2", "u_core.u_rst_portb.stage1", "u_core.u_rst_portb.stage2", "u_core.u_spi.u_resp_sync.stage1", "u_core.u_spi.u_resp_sync.stage2"]
reason = "the chip reset asserts asynchronously and is released through a two-stage synchronizer in each clock domain; the SPI response synchronizer takes it directly, because the SPI clock does not run freely"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.frame", "u_core.u_spi.miso_q"]
reason = "the SPI frame register and its output flop are cleared by rst_n only while spi_cs_n is high, when spi_sclk is stopped; every other register sees rst_n in functional mode only through a reset synchronizer, because each test-mode bypass is a kept mux cell that test_mode = 0 holds"
