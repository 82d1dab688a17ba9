# A routed level loaded in OpenROAD as sign-off times it: one corner, its
# extracted parasitics, clocks propagated and on-chip variation on

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)

proc read_level {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$::corner.lib
    foreach lib $::env(MACRO_LIBS_[string toupper [lindex [split $::corner _] 0]]) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::design
    read_spef $::spef
}

# The SDC is read from the project's root, as sign-off reads it, with the
# mode and corner it expects. The parasitics are read again afterwards,
# because the timer keeps each net's reduced model from the first reading
# once the SDC has asked for clock arrivals, and a later set_load would not
# reach it.
proc constrain {script} {
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $::mode SIGNOFF_CORNER $::corner] {
        set ::$name $value
        set ::env($name) $value
    }
    uplevel #0 $script
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $::spef
}
