# Lane partition settings, by stage

set design sdt_lane

# Floorplan
set utilization 0.52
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
