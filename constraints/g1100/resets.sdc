# ============================================================================
# resets.sdc: raw reset inputs of the grade
# ============================================================================

# The mode names the clock of each reset's synchronizer in reset_clocks.
foreach {reset clock} $reset_clocks {
    set_input_delay -clock $clock 0 [get_ports $reset]
}

# Reset synchronizers
# Each raw reset is asynchronous at its port and enters a two-stage
# synchronizer, so only a bound of one core_clk period on the wire to the
# first stage applies, in every mode.
foreach {reset clock} $reset_clocks {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
