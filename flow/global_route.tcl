# Global route and antenna repair of either level

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage_corners 4_cts
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
source [file join $flow_dir rules padding.tcl]
set report [file join $::env(REPORTS_DIR) 5_1_global_route.rpt]
file delete $report

# Layers
# Metal2 and Metal3 carry most pin access, so they get the larger share of
# the adjustment. Metal1 is left to the router's pin access and short jogs.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source [file join $flow_dir rules clock_rule.tcl]

global_route -congestion_iterations 50 -congestion_report_file [file join $::env(REPORTS_DIR) 5_1_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_corners "5_1 global route" $report

# Diodes on long clock trunks
# The router cures an antenna on a trunk by moving it off Metal4 and Metal5,
# which breaks the clock rule. A diode beside each load of a long trunk
# leaves it nothing to cure.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach name $trunks {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    if {[microns [expr {[$box dx] + [$box dy]}]] < $trunk_diode_length} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set inst [odb::dbInst_create $block $diode clock_diode_$diodes]
        [$inst findITerm A] connect $net
        $inst setLocation {*}[$load getLocation]
        $inst setPlacementStatus PLACED
        incr diodes
    }
}
if {$diodes} {
    detailed_placement
    global_connect
    global_route -start_incremental
    global_route -end_incremental
}
puts "clock trunks: $diodes diodes at the loads of trunks over $trunk_diode_length um"

# Antennas
# The diodes go in before detailed routing, which then cures what remains
# with bridges.
set violations [check_antennas]
puts "antennas at global route: $violations nets"
if {$violations > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -start_incremental
    global_route -end_incremental
    puts "antennas after repair: [check_antennas] nets"
}
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_corners "5_1 after antenna repair" $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
save_stage 5_1_global_route
