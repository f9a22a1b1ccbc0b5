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
