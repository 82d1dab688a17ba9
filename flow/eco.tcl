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

if {[llength $touched]} {
    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed $route_seed -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]
set left [llength [read_markers [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt]]]
set antennas [check_antennas]
puts "eco: [llength [lsort -unique $touched]] nets routed again, $left markers and $antennas antenna nets left"
check_wiring
save_stage 5_3_eco
if {$left > 0 || $antennas > 0} {
    error "eco: $left markers and $antennas antenna nets left on the routed database"
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "5_3 eco" $report
