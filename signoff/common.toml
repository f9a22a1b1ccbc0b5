# ============================================================================
# common.toml: sign-off settings of the layout shared by both grades
# ============================================================================

design   = "design.json"
patience = 3

[files]
synth = "build/synth/sargasso_xch.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
