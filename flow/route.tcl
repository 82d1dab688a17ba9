# Detailed route of either level

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage_corners 5_1_global_route
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
source [file join $flow_dir rules padding.tcl]
set report [file join $::env(REPORTS_DIR) 5_2_route.rpt]
file delete $report

set_routing_layers -signal $signal_layers
source [file join $flow_dir rules clock_rule.tcl]

# The reserved Metal5 tracks are obstructions of the floorplan, which the
# router keeps clear like any other. The router's own antenna cure can move
# a whole clock trunk to other layers, which breaks the clock rule, so the
# first pass leaves antennas to the diodes of the round below.
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt] \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed $route_seed -verbose 1 \
    -skip_antennas

# The router leaves its antenna cure out when a violation stays open, so one
# more round of repair and routing follows if any antenna is left. The round
# needs a new seed, or the router, which has seen the grid's markers stay,
# only counts them again.
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    detailed_placement
    global_connect
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed [expr {$route_seed + 1}] -verbose 1
    check_placement -verbose
}

detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt]
set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_antenna.rpt]]
puts "antenna violations: $antennas"
check_wiring
save_stage 5_2_route

# Clock trunks on their layers
# The antenna cure may move a trunk to other layers, which breaks the clock
# rule. A few microns off the layers are left for the way into a buffer's
# pin. A longer stretch away from the pins is routed again by the ECO stage,
# which applies the same limit once it is done.
utl::redirectStringBegin
report_net_routing
set layers [utl::redirectStringEnd]
set file [open [file join $::env(REPORTS_DIR) 5_2_net_routing.rpt] w]
puts $file $layers
close $file
if {![regexp {(\d+) of (\d+) nets miss} $layers -> missed total]} {
    error "clock rule: report_net_routing gave no summary"
}
set off_layers {}
foreach line [split $layers \n] {
    if {[lindex $line end] ne "off_layers"} continue
    lassign $line name range length
    if {$length > $clock_access_length} {
        lappend off_layers "$name ($length um)"
    }
}
puts "clock rule: $missed of $total trunk nets partly off Metal4 and Metal5, [llength $off_layers] over $clock_access_length um"
if {[llength $off_layers]} {
    puts "clock rule: left to the ECO stage: [join $off_layers {, }]"
}

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "5_2 route" $report
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
