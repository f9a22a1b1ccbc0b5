# ============================================================================
# sargasso_xch.toml: sign-off of the layout in the 133.3 MHz grade
# ============================================================================

include = ["signoff/sargasso_xch.limits.toml", "signoff/common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints of both grades are one set of files, which take the core
# and port clock periods of the grade from these variables.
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
# Power: the bright-source burst of the workload run, the peak of the grid
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "burst_start_ns"
to_ns    = "burst_end_ns"

# ----------------------------------------------------------------------------
# Release 4.0 in the 133.3 MHz grade
# ----------------------------------------------------------------------------

# The layout is built for the 150 MHz grade, and the cell-area goal of that
# grade holds here too, since both judge the same layout.
[[goal]]
figure = "cell_area_um2"
max    = 982200
