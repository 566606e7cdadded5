# ============================================================================
# settings_s6_eco1.tcl: functional ECO 1 on the derivative's spares
# ============================================================================

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# Candidates are the exit rewrite's own clusters and the grid clusters within
# reach of the gate's anchor, the nearest first.
set eco1_unit            u_exit
set eco1_reach           45.0

# Among nets that carry one signal, a sink costs as much as this much
# distance, so that a lightly loaded copy is preferred to a trunk.
set eco1_sink_cost_um    5.0

# Drivers too weak to take a tap's load and wire. Run e5 tapped ~ttl[4] on
# a net of an INVxp33, which then took 97 ps on the c6 header path and left
# +28.0 ps of setup, and run e9 tapped ~ttl[6] on a net of an INVxp67,
# which took 72 ps on the same path and left +44.3 ps.
set eco1_weak_drivers    {*xp33_ASAP7_* *xp67_ASAP7_*}

# The patched RTL clocks the expiry flag from this group, which must be the
# group of the spare flip-flop that carries it.
set eco1_flop_group      2
set eco1_flag_register   u_exit.expired7

# ----------------------------------------------------------------------------
# ECO routing
# ----------------------------------------------------------------------------
# The nets reach M5 at most, so that M6, M7 and the vias up to them keep
# their masks.
set eco1_bottom_layer    M2
set eco1_top_layer       M5
