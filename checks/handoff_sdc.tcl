# One session of the hand-off SDC check: a level at one mode and corner on
# sign-off's SPEF, with either the project's constraints or the hand-off SDC

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set kind $::env(KIND)
set sdc $::env(CHECK_SDC)
set spef $::env(SPEF)
set result $::env(RESULT)
set_thread_count $::env(THREADS)

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

# Runs a step with its messages captured; a warning or error that is not
# expected fails the session.
proc quietly {name script {expected {}}} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        fail "$name: $message"
    }
    foreach line [split $log \n] {
        if {![regexp {WARNING|ERROR|Warning|Error} $line]} continue
        set known 0
        foreach pattern $expected {
            set known [expr {$known || [regexp $pattern $line]}]
        }
        if {!$known} {
            fail "$name: $line"
        }
    }
}

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
quietly liberty {
    read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_$::corner.lib
    foreach lib $::env(MACRO_LIBS_[string toupper [lindex [split $::corner _] 0]]) {
        read_liberty $lib
    }
}
quietly netlist {
    read_verilog $::env(NETLIST)
    link_design $::design
}
quietly parasitics {read_spef $::spef}

# Constraints, read as sign-off reads them
# The project's SDC asks the clock tree for the register nearest the mean
# arrival, which needs the parasitics read first and read again after it,
# since the timer keeps the reduced nets of the first reading. Its
# port_delays proc filters a name list for each direction and skips an
# empty result, which only warns (STA-3486).
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner] {
    set ::$name $value
    set ::env($name) $value
}
if {$kind eq "project"} {
    quietly constraints [list source $sdc] {STA-3486}
} elseif {$kind eq "handoff"} {
    quietly constraints [list read_sdc $sdc]
} else {
    fail "unknown kind $kind"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
quietly parasitics {read_spef $::spef}

# Worst slack and the constraints as the timer holds them
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no timed paths"
}
write_sdc -no_timestamp -digits 6 [file rootname $result].sdc
set file [open $result w]
puts $file [format "setup %.6f\nhold %.6f" $setup $hold]
close $file
puts [format "%s %s %s %s: setup %.6f hold %.6f" $design $mode $corner $kind $setup $hold]
