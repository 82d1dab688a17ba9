# Routing ECO of either level: clears the markers that detailed routing left

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage_corners 5_2_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source [file join $flow_dir rules clock_rule.tcl]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_3_eco.rpt]
file delete $report

# Markers of the routed database
proc read_markers {path} {
    set markers {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets [regexp -all -inline {net:(\S+)} $sources]
            set nets [lmap {match name} $nets {set name}]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $nets [list $x0 $y0 $x1 $y1] $layer]
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|violation)} $line]} {
            error "eco: unread marker line '$line' in $path"
        }
    }
    close $file
    return $markers
}

set markers [read_markers [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt]]
puts "eco: [llength $markers] markers from detailed routing"

# Access wires of neighbouring macro pins
# The router reaches each pin of the SRAM edge from an access point on the
# nearest tracks, and two neighbouring pins can get access points whose
# jogs meet end to end, closer than the spacing rule, in every later pass.
# A blockage just above the marker, as high as the marker, during a reroute
# of its nets makes the router choose other access points; it is removed
# again before the check. Over the marker itself, the router still took the
# same access points and the marker stayed.
set blockages {}
set touched {}
foreach marker $markers {
    lassign $marker type nets box layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign $box x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set y0 [expr {$y0 + $height}]
    set y1 [expr {$y1 + $height}]
    lappend blockages [odb::dbObstruction_create $block $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: marker names net $name, which the database does not have"
        }
        lappend touched $net
    }
    puts "eco: $type on $layer_name at $box um, nets [join $nets {, }] routed again"
}

# Trunk wires off Metal4 and Metal5
# Where a grid via stack stands on a trunk's track, the router may pass it
# under on Metal3 instead of turning to another track. A blockage over such
# a jumper during a reroute of the trunk makes it go round on its layers.
# Wires within the access length of the net's pins are the way into them.
# The pin of its net that a wire lies within the access length of, as its
# index among the net's pins, or -1
proc near_pin {name x0 y0 x1 y1} {
    set net [[ord::get_db_block] findNet $name]
    set reach [dbu $::clock_access_length]
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set index 0
    foreach box $boxes {
        set dx [expr {max(0, max([$box xMin] - max($x0, $x1), min($x0, $x1) - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - max($y0, $y1), min($y0, $y1) - [$box yMax]))}]
        if {$dx <= $reach && $dy <= $reach} {
            return $index
        }
        incr index
    }
    return -1
}

# A way into a pin counts too once its wires off the trunk layers add up
# to more than the access length, which the manufacturability rule allows
# a stub.
proc off_layer_jumpers {def_path nets layers} {
    set jumpers {}
    set access [dict create]
    set file [open $def_path]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set name [expr {$net in $nets ? $net : ""}]
        }
        if {$name ne "" && ![string match *TAPER* $line] && ![string match *RECT* $line]
                && [regexp {(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer x0 y0 x1 y1]
                && $layer ni $layers} {
            if {$x1 eq "*"} {set x1 $x0}
            if {$y1 eq "*"} {set y1 $y0}
            set pin [near_pin $name $x0 $y0 $x1 $y1]
            if {$pin < 0} {
                lappend jumpers [list $name $layer $x0 $y0 $x1 $y1]
            } else {
                dict lappend access [list $name $pin] [list $name $layer $x0 $y0 $x1 $y1]
            }
        }
        if {[regexp {^END NETS} $line]} break
    }
    close $file
    dict for {key wires} $access {
        set length 0
        foreach wire $wires {
            lassign $wire name layer x0 y0 x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        if {$length > [dbu $::clock_access_length]} {
            lappend jumpers {*}$wires
        }
    }
    return $jumpers
}

proc block_jumpers {jumpers} {
    set blockages {}
    foreach jumper $jumpers {
        lassign $jumper name layer_name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set margin [$layer getWidth]
        lappend blockages [odb::dbObstruction_create [ord::get_db_block] $layer \
            [expr {min($x0, $x1) - $margin}] [expr {min($y0, $y1) - $margin}] \
            [expr {max($x0, $x1) + $margin}] [expr {max($y0, $y1) + $margin}]]
        puts "eco: trunk $name runs on $layer_name from [microns $x0] [microns $y0] to [microns $x1] [microns $y1] um, routed again"
    }
    return $blockages
}

# Trunks go first in the reroute, so that they keep to their guides'
# layers and other nets make way.
proc reroute {nets {round 0}} {
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set first [lmap net [lsort -unique $nets] {
        expr {[$net getName] in $::trunks ? [$net getName] : [continue]}
    }]
    set options {}
    if {[llength $first]} {
        set options [list -first_nets $first]
    }
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $::route_time_limit -or_seed [expr {$::route_seed + $round}] -verbose 1 \
        {*}$options
}

# Nets with Metal4 or Metal5 wire near a jumper, which can make way for it
proc neighbours {def_path jumpers reach} {
    set boxes [lmap jumper $jumpers {
        lassign $jumper name layer x0 y0 x1 y1
        list [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] \
            [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]
    }]
    set found {}
    set file [open $def_path]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^\s*- (\S+)} $line -> net]} continue
        if {[regexp {^END NETS} $line]} break
        if {![regexp {(?:ROUTED|NEW) (Metal4|Metal5) \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer x0 y0 x1 y1]} continue
        if {$x1 eq "*"} {set x1 $x0}
        if {$y1 eq "*"} {set y1 $y0}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {max($x0, $x1) >= $bx0 && min($x0, $x1) <= $bx1 && max($y0, $y1) >= $by0 && min($y0, $y1) <= $by1} {
                lappend found $net
                break
            }
        }
    }
    close $file
    return [lsort -unique $found]
}

set jumpers [off_layer_jumpers [file join $results 5_2_route.def] $trunks $rule_layers]
lappend blockages {*}[block_jumpers $jumpers]
foreach jumper $jumpers {
    lappend touched [$block findNet [lindex $jumper 0]]
}
if {[llength $touched]} {
    reroute $touched
}

# A rerouted trunk can find another via stack on its way. Its new jumpers
# are blocked as well, with the earlier blockages kept, for a few rounds.
# Each round takes a new seed, since with the same one the router tends to
# take the same way past the new blockage.
set scratch [file join $results 5_3_eco_round.def]
set jumped [dict create]
foreach jumper $jumpers {
    lassign $jumper name layer x0 y0 x1 y1
    dict set jumped $name [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
for {set round 1} {$round <= 6 && [llength $jumpers]} {incr round} {
    write_def $scratch
    set jumpers [off_layer_jumpers $scratch $trunks $rule_layers]
    if {![llength $jumpers]} break
    puts "eco: round $round"
    lappend blockages {*}[block_jumpers $jumpers]
    set nets {}
    foreach jumper $jumpers {
        lappend nets [$block findNet [lindex $jumper 0]]
    }
    # A trunk that jumps again crosses a band whose Metal5 windows other
    # trunks fill. From the second round Metal2 and Metal3 are blocked over
    # all the places where it jumped, so that it takes a window elsewhere,
    # and the signal nets beside it on its own layers are routed again
    # behind it, so that they can make way.
    foreach jumper $jumpers {
        lassign $jumper name layer x0 y0 x1 y1
        set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        if {[dict exists $jumped $name]} {
            lassign [dict get $jumped $name] bx0 by0 bx1 by1
            set box [list [expr {min($bx0, [lindex $box 0])}] [expr {min($by0, [lindex $box 1])}] \
                [expr {max($bx1, [lindex $box 2])}] [expr {max($by1, [lindex $box 3])}]]
        }
        dict set jumped $name $box
    }
    if {$round > 1} {
        foreach jumper $jumpers {
            lassign [dict get $jumped [lindex $jumper 0]] x0 y0 x1 y1
            set reach [dbu 2.0]
            foreach layer_name {Metal2 Metal3} {
                lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
                    [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
            }
        }
        foreach name [neighbours $scratch $jumpers [dbu 15.0]] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && $name ni $trunks} {
                lappend nets $net
            }
        }
        puts "eco: [llength [lsort -unique $nets]] nets near the jumpers routed again"
    }
    lappend touched {*}$nets
    reroute $nets $round
}
file delete $scratch
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Wires that the blockages pushed into their neighbours are mended by one
# more pass over the whole routed database, with the blockages gone.
if {[llength $blockages]} {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed $route_seed -verbose 1
}

# A marker that the blockage above it did not clear is routed again with a
# blockage of its own size beside it, to the west, east, south and north in
# turn, since the pins of a macro turned on its side meet their wires from
# the east or west. Each round takes a new seed and ends with a pass over
# the whole database.
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]
set markers [read_markers [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]]
set sides {{-1 0} {1 0} {0 -1} {0 1}}
for {set round 1} {$round <= [llength $sides] && [llength $markers]} {incr round} {
    lassign [lindex $sides [expr {$round - 1}]] east north
    set blockages {}
    set nets {}
    foreach marker $markers {
        lassign $marker type names box layer_name
        lassign $box x0 y0 x1 y1
        set dx [expr {$east * ($x1 - $x0)}]
        set dy [expr {$north * ($y1 - $y0)}]
        lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
            [dbu [expr {$x0 + $dx}]] [dbu [expr {$y0 + $dy}]] [dbu [expr {$x1 + $dx}]] [dbu [expr {$y1 + $dy}]]]
        foreach name $names {
            lappend nets [$block findNet $name]
        }
        puts "eco: $type on $layer_name at $box um left, nets [join $names {, }] routed again, round $round"
    }
    lappend touched {*}$nets
    reroute $nets [expr {10 + $round}]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed [expr {$route_seed + 10 + $round}] -verbose 1
    detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]
    set markers [read_markers [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]]
}
set left [llength $markers]
save_stage 5_3_eco
set jumpers [off_layer_jumpers [file join $results 5_3_eco.def] $trunks $rule_layers]
set antennas [check_antennas]
puts "eco: [llength [lsort -unique $touched]] nets routed again, $left markers, $antennas antenna nets and [llength $jumpers] trunk jumpers left"
check_wiring
if {$left > 0 || $antennas > 0 || [llength $jumpers] > 0} {
    error "eco: $left markers, $antennas antenna nets and [llength $jumpers] trunk jumpers left on the routed database"
}

# Clock rule on the final wires, with the detailed route's limit
utl::redirectStringBegin
report_net_routing
set layers [utl::redirectStringEnd]
if {![regexp {(\d+) of (\d+) nets miss} $layers]} {
    error "eco: report_net_routing gave no summary"
}
set off_layers {}
foreach line [split $layers \n] {
    if {[lindex $line end] ne "off_layers"} continue
    lassign $line name range length
    if {$length > $clock_access_length} {
        lappend off_layers "$name ($length um)"
    }
}
if {[llength $off_layers]} {
    error "eco: trunks off their layers: [join $off_layers {, }]"
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "5_3 eco" $report
