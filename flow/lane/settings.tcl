# Lane partition settings, by stage

set design sdt_lane

# Floorplan
# The outline is frozen at RTL freeze, so a new netlist moves the
# utilization and not the partition, which the top is built around.
set die_width 785.76
set die_height 1228.50
set grid_step 18.9
set macro_halo 4.0
set pin_side_halo 10.0
set qualifier_master RM_IHPSG13_1P_256x32_*
set pattern_master RM_IHPSG13_1P_256x64_*
set north_pins {in_data[*] in_valid in_ready}
set supply_pin_layer TopMetal1

# Scan: clock port and the indices of its chains
set scan_chains {clk_sample {0 1 2 3}}

# Placement
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree
# Tree buffers stand up to 400 um apart. At 160 um the tree was 18 levels
# deep with 2.7 ns of latency, at 400 um it has 9 levels and 1.5 ns, which
# also leaves the memories the planned lead of about 1 ns.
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
set setup_margin 0.0
set hold_margin 0.1
set port_buffer sg13g2_buf_2

# Room on every driver's load limit for the wires and diodes that routing
# adds. The SRAM outputs allow 64 fF, and one read-data net reached 64.85
# after its antenna repair.
set cap_margin 20

# Routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_time_limit 3600
set route_seed [expr {[info exists ::env(ROUTE_SEED)] ? $::env(ROUTE_SEED) : 0}]
set trunk_diode_length 300.0
set clock_access_length 5.0

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
