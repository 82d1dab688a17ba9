# Top level power grid

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top settings.tcl]
load_stage 1_floorplan
source [file join $flow_dir supply.tcl]
set block [ord::get_db_block]

# The strip has the partition's grid. TopMetal2 straps cross the whole die,
# join the partitions' TopMetal1 pins and carry the supply pins, fed from the
# west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $strap_pitch -offset 15.0 -spacing 8.8
add_pdn_stripe -grid core -layer Metal5 -width $window_strap -pitch $grid_step -offset $window_offset \
    -spacing [expr {4 * $reserved_pitch - $window_strap}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 13.6 -spacing 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch $strap_pitch -offset 20.0 -spacing 6.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
pdngen

source [file join $flow_dir memory_supply.tcl]
source [file join $flow_dir supply_pins.tcl]
check_supplies {VDD VSS}
save_stage 2_grid
