# Lane partition power grid

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir lane settings.tcl]
load_stage 1_floorplan
source [file join $flow_dir supply.tcl]
set block [ord::get_db_block]

# Metal1 and Metal5 both run east-west. Each TopMetal1 strap has a Metal4
# strap under it that takes the rails up, so a rail that lies under a
# reserved Metal5 track reaches the grid through Metal4, and every Via4 lands
# on a Metal5 strap inside a free window.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $strap_pitch -offset 15.0 -spacing 8.8
add_pdn_stripe -grid core -layer Metal5 -width $window_strap -pitch $grid_step -offset $window_offset \
    -spacing [expr {4 * $reserved_pitch - $window_strap}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 13.6 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

pdngen

source [file join $flow_dir memory_supply.tcl]
source [file join $flow_dir supply_pins.tcl]
check_supplies {VDD VSS}
save_stage 2_grid
