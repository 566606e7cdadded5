# ============================================================================
# sugarbird_axe.toml: sign-off configuration of the flat block
# ============================================================================

include = ["signoff/sugarbird_axe.limits.toml", "signoff/sugarbird_axe.bumps.toml"]
design  = "design.json"
patience = 3

[vars]
synth = "build/synth"
final = "build/final"

[files]
synth = "$synth/sugarbird_axe.v"
def   = "$final/sugarbird_axe.def"
gds   = "$final/sugarbird_axe.gds"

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
# Macros and their simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted at layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_out"]
stage  = "layout"
reason = "scan flops, chains and the scan-out gates are inserted after placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers every transfer alike, so burst and protection attributes are not used"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
mode     = "func"
