# ============================================================================
# sugarbird_axe_s6_eco1.toml: derivative with functional ECO 1, metal only
# ============================================================================

include = ["signoff/sugarbird_axe_s6_eco1.limits.toml", "signoff/sugarbird_axe_s6.bumps.toml",
           "signoff/sugarbird_axe.common.toml", "signoff/sugarbird_axe.modes.toml"]
design  = "design_s6_eco1.json"
patience = 3

[vars]
start = "build/s6/final"
synth = "build/s6_eco1/synth"
final = "build/s6_eco1/final"

[files]
synth = "$synth/sugarbird_axe.v"
def   = "$final/sugarbird_axe.def"
gds   = "$final/sugarbird_axe.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------
# The start is the derivative's final layout as make rebuilds it from the
# release 1.2 scripts.
[frozen]
start  = "$start/sugarbird_axe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO rewires spare cells in the metal and via layers alone, and its nets route on M2 to M5 with pin vias from M1"

# ----------------------------------------------------------------------------
# The ECO's own targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets whose pins the ECO changed, new ones included, and no other
[[goal]]
figure = "nets_rerouted"
max    = 38
