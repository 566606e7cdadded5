# ============================================================================
# electrical.sdc: port drivers, loads and on-chip variation
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ahb_hclk test_clk}]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM abstracts have a typical view only, so they carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
