# Top level power grid

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top settings.tcl]
load_stage 1_floorplan
source [file join $flow_dir supply.tcl]
set block [ord::get_db_block]

# The strip has the partition's grid. TopMetal2 straps cross the whole die,
# join the partitions' TopMetal1 pins and carry the supply pins, fed from the
# west and east ends. They are 10 um wide because a strap of the stock width
# would drop about 21 mV at mid-die, more than the top's whole share.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $strap_pitch -offset 15.0 -spacing 8.8
add_pdn_stripe -grid core -layer Metal5 -width $window_strap -pitch $grid_step -offset $window_offset \
    -spacing [expr {4 * $reserved_pitch - $window_strap}] -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 13.6 -spacing 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch $strap_pitch -offset 20.0 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
pdngen

source [file join $flow_dir memory_supply.tcl]

# Margin straps
# The strip's grid and the partitions meet only on TopMetal2, whose straps
# run east-west and never cross from one to the other. A TopMetal1 pair in
# each side margin joins every TopMetal2 strap it crosses, so that each
# supply is one network inside the die and not only through the package.
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {[$core xMin] / 2}]
set east [expr {([$die xMax] + [$core xMax]) / 2}]
foreach net {VDD VSS} shift {-3.0 3.0} {
    set db_net [$block findNet $net]
    set swire [odb::dbSWire_create $db_net ROUTED]
    foreach middle [list $west $east] {
        set strap [list [expr {$middle + [dbu $shift] - [dbu 2.0]}] [$core yMin] \
            [expr {$middle + [dbu $shift] + [dbu 2.0]}] [$core yMax]]
        odb::dbSBox_create $swire $top_metal1 {*}$strap STRIPE
        foreach box [grid_boxes $db_net $top_metal2] {
            set cross [overlap $strap $box]
            if {[is_empty $cross]} continue
            via_array $swire $top_via2 $cross [dbu 2.0] [dbu 0.95] [dbu 0.95]
        }
    }
}
source [file join $flow_dir supply_pins.tcl]
check_supplies {VDD VSS}
save_stage 2_grid
