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
# The partitions stand in a row under a routing margin at the north edge and
# the top's own logic fills the rest, the strip. For a 2:1 die of height H,
# 2 H^2 less the partition row (partitions, channels and margin) is the
# strip's area A / u, which gives H. The strip's height is rounded up to the
# partition grid, so the partitions sit on it, and holds at least the
# buffers with their pin-side halo.
set lanes [find_instances $partition_master]
if {[llength $lanes] != 4} {
    error "floorplan: expected four partitions, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set row_span [expr {$lane_height + $north_margin}]
set lane_row [expr {4 * $lane_width + 3 * $channel}]
set buffer_master_height [microns [[[lindex [find_instances $buffer_master] 0] getMaster] getHeight]]
set strip_area [expr {$own_area / $utilization}]
set height [expr {sqrt(($strip_area + $lane_row * $row_span) / $aspect)}]
set strip [snap [expr {max($height - $row_span, $buffer_master_height + $pin_side_halo + 2 * $grid_step)}] $grid_step]
set height [expr {$strip + $row_span}]
set width [snap [expr {max($aspect * $height, $lane_row + 2 * $grid_step)}] $site_width]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site CoreSite
source [file join $flow_dir tracks.tcl]

# Partitions, lane 0 at the west
set lane_x [snap [expr {($width - $lane_row) / 2}] $site_width]
set lane_boxes {}
foreach inst [lsort -command compare_names $lanes] {
    place_macro -macro_name [$inst getName] -location [list $lane_x $strip] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend lane_boxes [list $lane_x [expr {$lane_x + $lane_width}]]
    set lane_x [expr {floor(($lane_x + $lane_width + $channel) / $site_width + 1e-9) * $site_width}]
}

# Buffers flush with the south edge at both ends, mirrored so that their pins
# face north into the strip
set buffers [find_instances $buffer_master]
if {[llength $buffers] != 2} {
    error "floorplan: expected two alignment buffers, found [llength $buffers]"
}
set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_x [list 0 [expr {floor(($width - $buffer_width) * 200) / 200}]]
foreach inst $buffers x $buffer_x {
    place_macro -macro_name [$inst getName] -location [list $x $row_height] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max(0, [$box xMin] - [dbu $macro_halo])}] 0 \
        [expr {min([dbu $width], [$box xMax] + [dbu $macro_halo])}] [expr {[$box yMax] + [dbu $pin_side_halo]}]
}

# Channels and the north margin carry only routing and repeaters
set first [lindex $lane_boxes 0 0]
set last [lindex $lane_boxes end 1]
foreach box [lrange $lane_boxes 0 end-1] next [lrange $lane_boxes 1 end] {
    set channel_box [odb::dbBlockage_create $block [dbu [lindex $box 1]] [dbu $strip] [dbu [lindex $next 0]] [dbu $height]]
    $channel_box setSoft
}
set margin_box [odb::dbBlockage_create $block [dbu $first] [dbu [expr {$strip + $lane_height}]] [dbu $last] [dbu $height]]
$margin_box setSoft
foreach inst $lanes {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu $macro_halo]}] [$box xMax] [$box yMax]
}
# Rows stop half a channel from each partition and one grid step above and
# below it, so the channels and the margin hold no rails that the grid would
# have to reach.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y $north_margin -row_min_width 10
check_macros

# Pins
# laneN_* above partition N, the timebase on the east edge, the AHB port
# under lane 1, the record port under lane 2, clocks and resets in the
# channel between them, scan and test mode on the west edge.
foreach inst [lsort -command compare_names $lanes] box $lane_boxes index {0 1 2 3} {
    set_io_pin_constraint -pin_names [lmap port [get_ports lane${index}_*] {get_full_name $port}] \
        -region top:[lindex $box 0]-[lindex $box 1]
}
set_io_pin_constraint -pin_names [lmap port [get_ports timebase_*] {get_full_name $port}] -region right:*
set_io_pin_constraint -pin_names [lmap port [get_ports ahb_*] {get_full_name $port}] \
    -region bottom:[lindex $lane_boxes 1 0]-[lindex $lane_boxes 1 1]
set_io_pin_constraint -pin_names [lmap port [get_ports record_*] {get_full_name $port}] \
    -region bottom:[lindex $lane_boxes 2 0]-[lindex $lane_boxes 2 1]
set_io_pin_constraint -pin_names {clk_sample rst_sample_n clk_fabric rst_fabric_n} \
    -region bottom:[expr {[lindex $lane_boxes 1 1] - 20}]-[expr {[lindex $lane_boxes 2 0] + 20}]
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_* test_mode}] {get_full_name $port}] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# Manufacturability rules and scan flops
source [file join $flow_dir rules reserved_tracks.tcl]
source [file join $flow_dir scan swap.tcl]

set strip_area [expr {$width * ($height - 2 * $row_height) - 4 * $lane_width * $lane_height - 3 * $channel * $lane_height
                      - ($last - $first) * ($height - $row_height - $strip - $lane_height)}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um at y %.2f, strip %.2f um high, own area %.0f um2, utilization over the strip %.1f%%" \
    $width $height $lane_width $lane_height $strip $strip $own_area [expr {100 * $own_area / $strip_area}]]
save_stage 1_floorplan
