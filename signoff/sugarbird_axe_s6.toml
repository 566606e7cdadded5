# ============================================================================
# sugarbird_axe_s6.toml: six set-field slots, 13 macros
# ============================================================================

include = ["signoff/sugarbird_axe_s6.limits.toml", "signoff/sugarbird_axe_s6.bumps.toml",
           "signoff/sugarbird_axe.common.toml", "signoff/sugarbird_axe.modes.toml"]
design  = "design_s6.json"
patience = 3

[vars]
synth = "build/s6/synth"
final = "build/s6/final"

[files]
synth = "$synth/sugarbird_axe.v"
def   = "$final/sugarbird_axe.def"
gds   = "$final/sugarbird_axe.gds"
