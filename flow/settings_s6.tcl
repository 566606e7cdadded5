# ============================================================================
# settings_s6.tcl: six set-field slots, over settings.tcl
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The first synthesis at six slots has 8,239 um2 of cells and 13,170 um2 of
# macros. At 48% and the release's width that needs 271.9 um, rounded up to
# 126 steps of eight rows. A seventh context bank at a 12.5 um gap keeps
# every pin edge 0.5 um clear of the M7 strap pairs.
set fp_die_height        272.160
set fp_ctx_gap           12.5
# The taller band routes without overflow with the row in its middle.
set fp_ctx_shift         0.0
# A strip beside the pins left the derivative's one track of overflow in
# place and cost setup at global route (run d7), so it has none.
set fp_ctx_mouth         0.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Run d8 left a register 46.0 um from every spare cluster, so clusters are
# added where a register lies farther than 40 um from every one.
set spare_fill_reach     40.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Four M5 strap pairs over each context bank instead of one or two
set pg_ctx_m5            {width 0.12 spacing 0.072 pitch 2.16 offset 1.2}
# No added M7 pairs
set pg_m7_added          {}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The derivative's last route goes without timing too. Run d8 kept 2 tracks
# of overflow with both routes timed, 9 with the last one timed, and none
# with neither.
set gr_last_critical     0
