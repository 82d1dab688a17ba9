# Top level settings, by stage

set design sdt_top

# Floorplan
set utilization 0.54
set aspect 2.0
set grid_step 18.9
set channel 40.0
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
