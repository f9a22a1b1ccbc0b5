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
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Power: the bright-source burst of the workload run, the peak of the grid
# ----------------------------------------------------------------------------

# The power check runs the workload at the grade's core clock, which the
# bench takes as a plusarg. Its port clocks stay at 10 ns, so the core runs
# at 150 MHz while the events arrive at the port rate of the 133.3 MHz
# grade, and the port domains take the grade's peak a little higher.
[power]
workload = "test=workload +period_ns=6.667"
from_ns  = "burst_start_ns"
to_ns    = "burst_end_ns"
