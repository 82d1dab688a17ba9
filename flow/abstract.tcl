# Views of a level for its parent: abstract LEF and one Liberty view a corner

# Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output. The
# constraints are read without set_driving_cell, which would add the port
# buffer's delay to every arc of the clock pin. The parasitics are the
# corner's own SPEF, as sign-off times the level, so that the parent sees
# the boundary as the flat hierarchy does.
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
set corner $::env(CORNER)
read_kit $corner
read_db $results/final.odb

set constraints [file join $results ${design}_views.sdc]
set input [open $::env(SDC_FILE)]
set output [open $constraints w]
foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::env(SDC_FILE) $constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file join $results final_$corner.spef]

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {[string match slow* $corner]} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
