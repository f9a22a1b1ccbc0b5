# ============================================================================
# sargasso_xch_150.toml: sign-off of the layout in the 150 MHz grade
# ============================================================================

include = ["signoff/sargasso_xch_150.limits.toml", "signoff/common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints of both grades are one set of files, which take the core
# and port clock periods of the grade from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.667", PORT_PERIOD_NS = "8.889" }

[[mode]]
name = "bench"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5", PORT_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Ports in the mode of the bench's clocks, as in the 133.3 MHz grade
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["porta_frame", "porta_data*", "portb_frame", "portb_data*"]
modes    = ["bench"]
input_ns = [1.0, 4.5]

[[timing.port]]
name     = ["spi_cs_n", "spi_mosi"]
modes    = ["bench"]
input_ns = [40.0, 40.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["bench"]
output_ns = [40.0, 40.0]
load_ff   = 5000

# ----------------------------------------------------------------------------
# Power: the bright-source burst of the workload run, the peak of the grid
# ----------------------------------------------------------------------------

# The grade's limits take the workload's activity at the bench's clocks
# (133.3 and 100 MHz), where the bench's per-cycle figures hold, and set the
# static-drop bar at that peak. The power check takes the workload in a mode
# whose clocks match the bench's, so this configuration times the layout in
# that mode too, with the constraints of the 133.3 MHz grade.
[power]
mode     = "bench"
workload = "test=workload"
from_ns  = "burst_start_ns"
to_ns    = "burst_end_ns"
