# ============================================================================
# rdc_lane_macros.sdc : SRAM derates of the lane
# ============================================================================

# The SRAM views are typical only, so their cell delays carry 10% each way
# in place of the 5% set on the cell libraries.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
