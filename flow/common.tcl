# Procedures shared by the layout stages of both levels

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
file mkdir $results $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Technology, cells and memories of one corner
proc read_kit {corner} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib [glob $::env(CELL_LIB_DIR)/sg13g2_stdcell_${corner}.lib] {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIBS_[string toupper [lindex [split $corner _] 0]]) {
        read_liberty $lib
    }
}

# Constraints, stopping on any object that matches nothing
# A get_ports or get_pins that matches nothing is only a warning in STA, and
# the command that used it then constrains nothing. We capture the messages
# of read_sdc and stop on those. An empty -filter result is left alone,
# since a script may test it before use.
proc read_constraints {} {
    set ::SIGNOFF_MODE func
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(SDC_FILE)} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error "constraints: $message"
    }
    set warnings [regexp -all -line -inline {^.*(not found|does nothing|is left out|ERROR).*$} $log]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] commands in $::env(SDC_FILE) match nothing"
    }
}

# Every endpoint timed
proc check_constraints {} {
    utl::redirectStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$clean || [string trim $log] ne ""} {
        error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

proc load_stage {name} {
    read_kit slow_1p08V_125C
    read_db $::results/$name.odb
    read_constraints
}

# Slow and fast corners in one session, for repair after the clock tree
proc read_kit_corners {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach {name corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_liberty -corner $name $::env(CELL_LIB_DIR)/sg13g2_stdcell_${corner}.lib
        foreach lib $::env(MACRO_LIBS_[string toupper $name]) {
            read_liberty -corner $name $lib
        }
    }
}

proc load_stage_corners {name} {
    read_kit_corners
    read_db $::results/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Setup and hold at each corner, one line each, also into a report
proc report_corners {stage {report ""}} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    foreach line $lines {
        puts $line
    }
    if {$report ne ""} {
        set file [open $report a]
        puts $file [join $lines \n]
        close $file
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}
}

# Instances whose master name matches a pattern
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Macro placement legality
# Each macro must lie inside the core, on the manufacturing grid, and clear
# of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set macros [lmap inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set inst
    }]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[string compare $name [$other getName]] >= 0} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
                [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macro placement: [join $faults {; }]"
    }
    puts "macro placement: [llength $macros] macros legal"
}

# Supply connectivity
# Every supply pin must be on its global net, and each net must pass the
# grid's own connectivity check. That check needs legal cells on the rails,
# so it is skipped between global and detailed placement.
proc check_supplies {nets {grid_check 1}} {
    set block [ord::get_db_block]
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        error "supply: [llength $floating] supply pins unconnected, first [lrange $floating 0 4]"
    }
    if {!$grid_check} {
        return
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            error "supply: $net fails the grid check: $message"
        }
    }
}
