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

# North row
# The row above the partitions lies outside the core, where pdngen draws its
# rails and nothing else. A VSS strap under the row and a VDD strap above it
# on TopMetal2 cross the die and take pins at both ends, as the others do. At
# each of the strip's TopMetal1 positions a short TopMetal1 strap joins a
# strap to a Metal5 pad, and a via stack takes the pad straight down to the
# rail. Both rails lie inside free Metal5 windows, so no stack needs a jog.
set die [$block getDieArea]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findVia TopVia2EWNS]
set north_row ""
foreach row [$block getRows] {
    if {[$row getName] eq "NORTH_ROW"} {
        set north_row [$row getBBox]
    }
}
if {$north_row eq ""} {
    error "supply: no row above the partitions"
}
set lane_top [tcl::mathfunc::max {*}[lmap inst [find_instances $partition_master] {[$inst getBBox] yMax}]]
set rail_half [dbu 0.22]
set north_half [dbu 2.0]
set below [expr {($lane_top + [$north_row yMin]) / 2}]
set above [expr {([$north_row yMax] + [$die yMax]) / 2}]
set stack_vias [lmap name {Via1_s Via2_s Via3_s Via4_s} {$tech findVia $name}]
foreach net {VSS VDD} rail [list [$north_row yMin] [$north_row yMax]] middle [list $below $above] {
    set db_net [$block findNet $net]
    set positions [lsort -unique -integer -index 0 [lmap box [grid_boxes $db_net $top_metal1] {
        list [lindex $box 0] [lindex $box 2]
    }]]
    set swire [odb::dbSWire_create $db_net ROUTED]
    set strap [list [$die xMin] [expr {$middle - $north_half}] [$die xMax] [expr {$middle + $north_half}]]
    odb::dbSBox_create $swire $top_metal2 {*}$strap STRIPE
    set pin [lindex [[$block findBTerm $net] getBPins] 0]
    lassign $strap left bottom right top
    odb::dbBox_create $pin $top_metal2 $left $bottom [expr {$left + [dbu 2.0]}] $top
    odb::dbBox_create $pin $top_metal2 [expr {$right - [dbu 2.0]}] $bottom $right $top

    # The free Metal5 window around the rail
    set base [expr {($rail / $window_pitch) * $window_pitch}]
    set window [list [expr {$base + $window_low}] [expr {$base + $window_high}]]
    if {$rail - $rail_half < [lindex $window 0] || $rail + $rail_half > [lindex $window 1]} {
        error "supply: the $net rail of the north row crosses a reserved Metal5 track"
    }
    foreach position $positions {
        lassign $position x1 x2
        set on_rail [list $x1 [expr {$rail - $rail_half}] $x2 [expr {$rail + $rail_half}]]
        foreach via $stack_vias {
            via_array $swire $via $on_rail [dbu 0.48] [dbu 0.3] $rail_half
        }
        set pad [list $x1 [lindex $window 0] $x2 [lindex $window 1]]
        odb::dbSBox_create $swire $metal5 {*}$pad STRIPE
        set pad_middle [expr {([lindex $pad 1] + [lindex $pad 3]) / 2}]
        via_array $swire $top_via1 [list $x1 $pad_middle $x2 $pad_middle] [dbu 0.84] [dbu 0.8] 0
        set piece [list $x1 [expr {min([lindex $pad 1], [lindex $strap 1])}] $x2 [expr {max([lindex $pad 3], [lindex $strap 3])}]]
        odb::dbSBox_create $swire $top_metal1 {*}$piece STRIPE
        via_array $swire $top_via2 [overlap $piece $strap] [dbu 2.0] [dbu 0.95] [dbu 0.95]
    }
    puts "supply: north row $net rail joined at [llength $positions] stacks"
}

# Margin straps
# The strip's grid and the partitions meet only on TopMetal2, whose straps
# run east-west and never cross from one to the other. A TopMetal1 pair in
# each side margin joins every TopMetal2 strap it crosses, so that each
# supply is one network inside the die and not only through the package.
set core [$block getCoreArea]
set margin_top [expr {$above + $north_half}]
set west [expr {[$core xMin] / 2}]
set east [expr {([$die xMax] + [$core xMax]) / 2}]
foreach net {VDD VSS} shift {-3.0 3.0} {
    set db_net [$block findNet $net]
    set swire [odb::dbSWire_create $db_net ROUTED]
    foreach middle [list $west $east] {
        set strap [list [expr {$middle + [dbu $shift] - [dbu 2.0]}] [$core yMin] \
            [expr {$middle + [dbu $shift] + [dbu 2.0]}] $margin_top]
        odb::dbSBox_create $swire $top_metal1 {*}$strap STRIPE
        foreach box [grid_boxes $db_net $top_metal2] {
            set cross [overlap $strap $box]
            if {[is_empty $cross]} continue
            via_array $swire $top_via2 $cross [dbu 2.0] [dbu 0.95] [dbu 0.95]
        }
    }
}
source [file join $flow_dir supply_pins.tcl]

# Supply pins at the strap ends
# pdngen makes each TopMetal2 strap a pin over its whole length, and the drop
# analysis would then feed the strap everywhere and leave out its own drop.
# The chip feeds the straps at the west and east edges, so only the pin
# boxes at those ends are kept.
foreach net {VDD VSS} {
    set ends 0
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            set at_west [expr {[$box xMin] == [$die xMin]}]
            set at_east [expr {[$box xMax] == [$die xMax]}]
            if {$at_west && $at_east} {
                odb::dbBox_destroy $box
            } elseif {$at_west || $at_east} {
                incr ends
            }
        }
    }
    set straps [llength [grid_boxes [$block findNet $net] $top_metal2]]
    if {$ends != 2 * $straps} {
        error "supply: $net has $ends pins at the strap ends for $straps TopMetal2 straps"
    }
    puts "supply: $net pins at both ends of $straps TopMetal2 straps"
}
check_supplies {VDD VSS}
save_stage 2_grid
