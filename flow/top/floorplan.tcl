# Top level floorplan: outline, partitions, buffers, pins, reserved tracks and scan flops

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir top settings.tcl]

read_kit slow_1p08V_125C
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
foreach library [$db getLibs] {
    if {[$library findSite CoreSite] ne "NULL"} {
        set site [$library findSite CoreSite]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Area of the top's own cells and buffers, with every flop as its scan twin
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $partition_master [$master getName]]} continue
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline
# The core is exactly as wide as the partition row, and the partitions' north
# edge is the core's north edge, so the strip under them is the only place
# for the top's own cells. The core is centred in the die's width, and the
# partitions are put on the grid nearest the middle of the spare height.
set lanes [find_instances $partition_master]
if {[llength $lanes] != 4} {
    error "floorplan: expected four partitions, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# The partition's abstract must have the outline of its own settings, which
# are read in an interpreter of their own so that they set nothing here.
set lane_settings [interp create]
$lane_settings eval [list source [file join $flow_dir lane settings.tcl]]
set planned [$lane_settings eval {list $die_width $die_height}]
interp delete $lane_settings
if {abs($lane_width - [lindex $planned 0]) > 1e-6 || abs($lane_height - [lindex $planned 1]) > 1e-6} {
    error "floorplan: the partition's abstract is $lane_width x $lane_height um, its settings give [join $planned { x }] um"
}

foreach {size step} [list $channel $site_width $strip $row_height $die_width $site_width $die_height $site_width] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: $size um is not a whole number of $step um steps"
    }
}
set lane_row [expr {4 * $lane_width + 3 * $channel}]
set buffer_master_height [microns [[[lindex [find_instances $buffer_master] 0] getMaster] getHeight]]
if {$strip < $buffer_master_height + $pin_side_halo + $grid_step} {
    error "floorplan: a strip of $strip um cannot hold the alignment buffers"
}
set lowest [expr {ceil(($strip + $margin) / $grid_step - 1e-9) * $grid_step}]
set lane_y [expr {max($lowest, floor(($die_height + $strip - $lane_height) / 2 / $grid_step + 1e-9) * $grid_step)}]
set core_x [expr {floor(($die_width - $lane_row) / 2 / $site_width + 1e-9) * $site_width}]
set core_y [expr {round(($lane_y - $strip) * 1000) / 1000.0}]
if {$core_x < 0 || $core_y < $margin - 1e-6 || $die_height - $lane_y - $lane_height < $margin - 1e-6} {
    error "floorplan: no room for the margins around a core of $lane_row x [expr {$strip + $lane_height}] um in $die_width x $die_height um"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $lane_row}] [expr {$lane_y + $lane_height}]] -site CoreSite
source [file join $flow_dir tracks.tcl]

# Partitions, lane 0 at the west
set lane_x $core_x
set lane_boxes {}
foreach inst [lsort -command compare_names $lanes] {
    place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend lane_boxes [list $lane_x [expr {$lane_x + $lane_width}]]
    set lane_x [expr {$lane_x + $lane_width + $channel}]
}

# Buffers flush with the core's south edge at both ends, mirrored so that
# their pins face north into the strip
set buffers [find_instances $buffer_master]
if {[llength $buffers] != 2} {
    error "floorplan: expected two alignment buffers, found [llength $buffers]"
}
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_x [list $core_x [expr {floor(($core_x + $lane_row - $buffer_width) * 200) / 200}]]
foreach inst $buffers x $buffer_x {
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo]}] [$box yMin] \
        [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $pin_side_halo]}]
}

# Channels carry only routing and repeaters
foreach box [lrange $lane_boxes 0 end-1] next [lrange $lane_boxes 1 end] {
    set channel_box [odb::dbBlockage_create $block [dbu [lindex $box 1]] [dbu $lane_y] [dbu [lindex $next 0]] [dbu $die_height]]
    $channel_box setSoft
}
foreach inst $lanes {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu $macro_halo]}] [$box xMax] [$box yMax]
}
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $macro_halo -row_min_width 10
check_macros

# Row above the partitions
# The laneN_* ports stand on the north edge right over their partition's
# pins, and their port buffers need a row between the two. Without it they
# were legalized into the strip, and each net ran 1.3 mm down a channel and
# back up. The row keeps the partitions' halo and lies outside the core, so
# the grid stage draws its supply.
set north_row_y [expr {$core_y + ceil(($lane_y + $lane_height + $macro_halo - $core_y) / $row_height - 1e-9) * $row_height}]
if {$north_row_y + 3 * $row_height > $die_height} {
    error "floorplan: no room for a row and its supply above the partitions"
}
odb::dbRow_create $block NORTH_ROW $site [dbu $core_x] [dbu $north_row_y] R0 HORIZONTAL \
    [expr {round($lane_row / $site_width)}] [dbu $site_width]

# Pins
# laneN_* above partition N, the timebase on the east edge above the buffer,
# the AHB port under lane 1, the record port under lane 2, clocks and resets
# in the channel between them, scan and test mode on the west edge above the
# other buffer.
foreach inst [lsort -command compare_names $lanes] box $lane_boxes index {0 1 2 3} {
    set_io_pin_constraint -pin_names [lmap port [get_ports lane${index}_*] {get_full_name $port}] \
        -region top:[lindex $box 0]-[lindex $box 1]
}
set above_buffers [expr {$core_y + $buffer_height + $pin_side_halo}]
set_io_pin_constraint -pin_names [lmap port [get_ports timebase_*] {get_full_name $port}] -region right:$above_buffers-$lane_y
set_io_pin_constraint -pin_names [lmap port [get_ports ahb_*] {get_full_name $port}] \
    -region bottom:[lindex $lane_boxes 1 0]-[lindex $lane_boxes 1 1]
set_io_pin_constraint -pin_names [lmap port [get_ports record_*] {get_full_name $port}] \
    -region bottom:[lindex $lane_boxes 2 0]-[lindex $lane_boxes 2 1]
set_io_pin_constraint -pin_names {clk_sample rst_sample_n clk_fabric rst_fabric_n} \
    -region bottom:[expr {[lindex $lane_boxes 1 1] - 20}]-[expr {[lindex $lane_boxes 2 0] + 20}]
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_* test_mode}] {get_full_name $port}] -region left:$above_buffers-$lane_y
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
source [file join $flow_dir rules clock_ports.tcl]

# Manufacturability rules and scan flops
source [file join $flow_dir rules reserved_tracks.tcl]
source [file join $flow_dir scan swap.tcl]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f, partitions %.2f x %.2f um at y %.2f, channels %.2f um, strip %.2f um high, own area %.0f um2, utilization over the strip %.1f%%" \
    $die_width $die_height $lane_row [expr {$strip + $lane_height}] $core_x $core_y $lane_width $lane_height $lane_y \
    $channel $strip $own_area [expr {100 * $own_area / ($lane_row * $strip)}]]
save_stage 1_floorplan
