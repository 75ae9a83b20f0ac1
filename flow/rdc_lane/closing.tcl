# ============================================================================
# closing.tcl : lane clock tree and repair settings
# ============================================================================

# Clock tree
set cts_buffers          {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_cluster_size     20
set cts_cluster_diameter 30
set cts_balance_levels   0
set sram_clock_buffer    BUFx12_ASAP7_75t_L

# Leaf balancing
set skew_buffer          BUFx2_ASAP7_75t_L
set skew_tolerance       8.0
set skew_rounds          8

# Clock slew at the slow corner, under the 60 ps limit
set clock_slew_target    54.0
set clock_split_buffer   BUFx8_ASAP7_75t_L
# The whole clock network is judged, and judged again on the global
# route's parasitics, which follow the layers that each clock wire takes
set clock_slew_all_pins  1
# and the output pins that drive clock nets, the SRAM clock buffers among
# them, since the SDC's clock-path limit holds at every pin of the path
set clock_slew_drivers   1
set grt_routed_clock_slew 1
set clock_split_reach    40.0
set split_late_limit     20.0
set split_reach          160.0
# Delay of one skew buffer at SS, on the lane's leaf balancing chains
set skew_step            19.0

# Transitions are repaired to 100 ps, a third under the 150 ps limit, so
# that B0's limit holds without repeaters added on the routed lane: run 14
# left 1,697 pins over 100 ps at SS.
set slew_margin          34

# Repair margins in ps
set setup_margin         5
set hold_margin          10
set hold_buffer_percent  20
