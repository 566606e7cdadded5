# ============================================================================
# sugarbird_axe.toml: sign-off configuration of the flat block
# ============================================================================

include = ["signoff/sugarbird_axe.limits.toml", "signoff/sugarbird_axe.bumps.toml",
           "signoff/sugarbird_axe.common.toml", "signoff/sugarbird_axe.modes.toml"]
design  = "design.json"
patience = 3

[vars]
synth = "build/synth"
final = "build/final"

[files]
synth = "$synth/sugarbird_axe.v"
def   = "$final/sugarbird_axe.def"
gds   = "$final/sugarbird_axe.gds"
