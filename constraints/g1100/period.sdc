# ============================================================================
# period.sdc: core_clk period of the 1.1 GHz grade
# ============================================================================

# Every core_clk figure of the grade's modes is derived from this value (ps).
set core_period 909
