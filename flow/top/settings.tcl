# Top level settings, by stage

set design sdt_top

# Floorplan
# Outline, strip and channels frozen at RTL freeze
set die_width 3300.48
set die_height 1650.24
set strip 374.22
set channel 39.84
set grid_step 18.9
set margin 18.9
set macro_halo 4.0
set pin_side_halo 10.0
set partition_master sdt_lane
set buffer_master RM_IHPSG13_1P_512x64_*
set supply_pin_layer TopMetal2

# Scan: clock port and the indices of its chains
set scan_chains {clk_sample {16 17 18 19} clk_fabric {20}}

# Placement
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree
# As in the lane. The partitions' clock pins carry their own insertion delay
# in their timing views, which the tree builder balances against.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_buffer_distance 400.0
set clock_max_skew 0.15
set memory_clock_pin A_CLK
set memory_clock_buffer sg13g2_buf_8
set memory_buffer_offset 12.0
set memory_lead 1.0
set memory_lead_tolerance 0.25
set memory_delay_cell sg13g2_dlygate4sd3_1
set memory_delay_pins {A X}
# Sign-off's extraction put the read-enable path of the east SRAM 0.43 ns
# below the router's own figure, so setup is repaired with a margin.
set setup_margin 0.5
set hold_margin 0.1
set port_buffer sg13g2_buf_2

# Room on every driver's load limit for the wires and diodes that routing
# adds. The SRAM outputs allow 64 fF, and one read-data net reached 64.85
# after its antenna repair.
set cap_margin 20

# Routing
set signal_layers Metal1-Metal5
# Metal1 to Metal3 keep a smaller reserve than in the lane. With the lane's
# adjustments 2,129 gcell edges in the strip overflowed, every one within its
# raw capacity, while Metal4 and Metal5 stayed a quarter full.
set layer_adjustments {Metal1 0.7 Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
set route_time_limit 3600
set route_seed [expr {[info exists ::env(ROUTE_SEED)] ? $::env(ROUTE_SEED) : 0}]
set trunk_diode_length 300.0
set clock_access_length 5.0

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
