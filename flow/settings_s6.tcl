# ============================================================================
# settings_s6.tcl: six set-field slots, over settings.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The first synthesis at six slots gave 21,172.9 um2 with the macros. At 48%
# and the release's width that needs 268.9 um, rounded up to 125 steps of
# eight rows. A seventh context bank at a 12.5 um gap keeps every pin edge
# 0.5 um clear of the M7 strap pairs.
set fp_die_height        270.000
set fp_ctx_gap           12.5
