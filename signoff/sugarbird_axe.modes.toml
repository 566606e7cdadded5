# ============================================================================
# sugarbird_axe.modes.toml: modes and power workload at the 1.0 GHz clock
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Sign-off power and the static drop take the workload run's sustained
# traffic alone: the bench's 3,000-cycle measurement window, which opens at
# 8,414.5 ns after the tables are loaded over AHB. The whole run would
# average in the loading and the drain, at about a quarter of the hit rate.
[power]
workload = "test=workload"
mode     = "func"
from_ns  = 8415.0
to_ns    = 11414.0
