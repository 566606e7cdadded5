# ============================================================================
# sugarbird_axe_s6_g1100.toml: derivative with ECO 1 at 1.1 GHz, a drop-in
# ============================================================================

include = ["signoff/sugarbird_axe_s6_g1100.limits.toml", "signoff/sugarbird_axe_s6.bumps.toml",
           "signoff/sugarbird_axe.common.toml"]
design  = "design_s6_g1100.json"
patience = 3

[vars]
start = "build/s6/final"
synth = "build/g1100/synth"
final = "build/g1100/final"

[files]
synth = "$synth/sugarbird_axe.v"
def   = "$final/sugarbird_axe.def"
gds   = "$final/sugarbird_axe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g1100/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g1100/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/g1100/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/g1100/mbist.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The sustained workload with core_clk at the grade's period, over the
# bench's 3,000-cycle measurement window alone (8,326.045 to 11,056.045 ns)
[power]
workload = "test=workload,period_ns=0.909"
mode     = "func"
from_ns  = 8327.0
to_ns    = 11055.0

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------
# The start is the derivative's final layout as make rebuilds it from the
# release 1.2 scripts. The chip takes the grade in its place, so its ports,
# pins, outline and M9 supply straps under the bumps stay as they are.
[frozen]
start  = "$start/sugarbird_axe.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "a drop-in speed grade: the chip's floorplan, bumps and routing take it unchanged, and below M9 the layout is implemented again"
