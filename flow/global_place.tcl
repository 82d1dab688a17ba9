# Global placement only, the quick run of a level that CI makes

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
load_stage 2_grid
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
source [file join $flow_dir rules padding.tcl]
source [file join $flow_dir boundary_registers.tcl]

global_placement -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

source [file join $flow_dir scan stitch.tcl]
check_constraints
check_macros
check_supplies {VDD VSS} 0
save_stage 3_global
