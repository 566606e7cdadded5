# ============================================================================
# layout_picture.tcl: picture of the final layout
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DESIGN_DEF)

# The supply straps would hide the cells and the signal wiring.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
