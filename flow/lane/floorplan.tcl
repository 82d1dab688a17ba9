# Lane partition floorplan: outline, memories, pins, reserved tracks and scan flops

source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir lane settings.tcl]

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

# Cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The memories stand in one column along the west edge, turned R90, with a
# halo above, below and between them. The core keeps one row clear at the
# north and south edges, so that the outer rails stay inside the outline.
set qualifier [find_instances $qualifier_master]
set pattern [find_instances $pattern_master]
if {[llength $qualifier] != 1 || [llength $pattern] != 1} {
    error "floorplan: expected one qualifier and one pattern table, found [llength $qualifier] and [llength $pattern]"
}
set qualifier_master [$qualifier getMaster]
set pattern_master [$pattern getMaster]
set column [expr {[microns [$qualifier_master getWidth]] + [microns [$pattern_master getWidth]] + 3 * $macro_halo + 2 * $row_height}]
if {$die_height < $column} {
    error "floorplan: the memory column needs $column um, the partition is $die_height um high"
}
foreach {size step} [list $die_height $grid_step $die_width $site_width] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "floorplan: $size um is not a whole number of $step um steps"
    }
}
set core_height [expr {$die_height - 2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site CoreSite
source [file join $flow_dir tracks.tcl]

# Memories
# R90 turns the pin edge of each macro to the east, toward the logic.
set macro_x [snap $macro_halo $site_width]
set pattern_y $row_height
set pattern_top [expr {$pattern_y + [microns [$pattern_master getWidth]]}]
set qualifier_y [snap [expr {$pattern_top + $macro_halo}] $row_height]
place_macro -macro_name [$pattern getName] -location [list $macro_x $pattern_y] -orientation R90 -exact
place_macro -macro_name [$qualifier getName] -location [list $macro_x $qualifier_y] -orientation R90 -exact

# Halos
# Small on the sides without pins, wider on the east for the pin escape and
# the hold buffers on the memory inputs.
foreach inst [list $pattern $qualifier] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block 0 [expr {[$box yMin] - [dbu $macro_halo]}] \
        [expr {[$box xMax] + [dbu $pin_side_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10
check_macros

# Pins
# The lane inputs enter on the north edge and everything else faces the top
# on the south edge, both over the logic east of the memory column.
set logic_x [expr {$macro_x + [microns [$pattern_master getHeight]] + $pin_side_halo}]
set north [get_ports $north_pins]
set south [lmap port [get_ports *] {
    if {$port in $north} continue
    set port
}]
set_io_pin_constraint -pin_names [lmap port $north {get_full_name $port}] -region top:$logic_x-$die_width
set_io_pin_constraint -pin_names [lmap port $south {get_full_name $port}] -region bottom:$logic_x-$die_width
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

# A run that keeps a released boundary takes that layout's pins instead,
# so that the top's routing to the lane stays valid.
if {[info exists ::env(RELEASED_PINS)]} {
    source $::env(RELEASED_PINS)
    set block [ord::get_db_block]
    foreach pin $released_pins {
        lassign $pin name layer_name x0 y0 x1 y1 status
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            error "floorplan: released pin $name is not a port of the design"
        }
        foreach old [$term getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $term]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
    }
    puts "floorplan: [llength $released_pins] pins placed as released"
}
source [file join $flow_dir rules clock_ports.tcl]

# Manufacturability rules and scan flops
source [file join $flow_dir rules reserved_tracks.tcl]
source [file join $flow_dir scan swap.tcl]

set core_area [expr {$die_width * $core_height}]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
save_stage 1_floorplan
