# Placement of either level: global placement, scan chains, repair, legal placement

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage 2_grid
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
source [file join $flow_dir rules padding.tcl]
source [file join $flow_dir boundary_registers.tcl]

global_placement -timing_driven -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

source [file join $flow_dir scan stitch.tcl]
check_constraints

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}

# Placement-stage timing at the slow corner
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
set cells [llength [lmap inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} continue
    set inst
}]]
puts "placement: $cells cells"
save_stage 3_place

# Netlist for the equivalence check of the placed design
write_verilog $::results/3_place.v
