# Fill, final database, DEF and netlist of either level

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage_corners 5_3_eco
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill without decap cells, whose Metal1 breaks M1.b beside some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

save_stage final
write_verilog $results/final.v

set report [file join $::env(REPORTS_DIR) 6_finish.rpt]
file delete $report
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "6_finish" $report
report_design_area >> $report
