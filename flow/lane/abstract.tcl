# Lane partition views for the top: abstract LEF and one Liberty view a corner

# Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output.
source [file join [file dirname [info script]] .. common.tcl]
source [file join $flow_dir lane settings.tcl]
set corner $::env(CORNER)
read_kit $corner
read_db $results/3_place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {[string match slow* $corner]} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
