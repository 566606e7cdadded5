# ============================================================================
# resets.sdc: raw reset inputs
# ============================================================================

# The mode names the clock of each reset's synchronizer in reset_clocks.
foreach {reset clock} $reset_clocks {
    set_input_delay -clock $clock 0 [get_ports $reset]
}

# Reset synchronizers
# Each raw reset is asynchronous at its port and enters a two-stage
# synchronizer, so only a bound on the wire to the first stage applies.
foreach {reset clock} $reset_clocks {
    set_max_delay 1000 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
