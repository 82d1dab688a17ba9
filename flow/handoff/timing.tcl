# Timing report of one level, mode and corner on the hand-off SDC and SPEF

source [file join [file dirname [info script]] session.tcl]
set sdc $::env(HANDOFF_SDC)
set report $::env(REPORT)
set summary $::env(SUMMARY)
read_level

# The hand-off SDC must read without a message, or the report would time
# fewer constraints than it names.
utl::redirectStringBegin
constrain [list read_sdc $sdc]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $log message]} {
    puts "Error: $sdc: $message"
    exit 1
}

proc ns {seconds} {
    if {$seconds eq ""} {
        return -
    }
    format %.4f [expr {$seconds * 1e9}]
}

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap end $ends {$end slack}]
}

# Worst slack by capturing clock
set rows {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lappend rows [list $clock [worst max -to [get_clocks $clock]] [worst min -to [get_clocks $clock]]]
}
set setup [worst max]
set hold [worst min]
if {$setup eq "" || $hold eq ""} {
    puts "Error: no timed paths"
    exit 1
}

set file [open $summary w]
foreach row [concat $rows [list [list all $setup $hold]]] {
    lassign $row clock clock_setup clock_hold
    puts $file [format "%-8s %-8s %-16s %-10s %9s %9s" $design $mode $corner $clock [ns $clock_setup] [ns $clock_hold]]
}
close $file

proc text {args} {
    with_output_to_variable text $args
    return [string trimright $text]
}

proc section {title} {
    return "\n[string repeat = 78]\n$title\n[string repeat = 78]\n"
}

set lines {}
lappend lines "Timing of $design, mode $mode, corner $corner" \
    "SDC   [file tail $sdc]" "SPEF  [file tail $spef]" "Clocks propagated, on-chip variation, slack in ns"

lappend lines [section "Summary by capturing clock"] [format "%-12s %10s %10s" Clock Setup Hold]
foreach row [concat $rows [list [list all $setup $hold]]] {
    lassign $row clock clock_setup clock_hold
    lappend lines [format "%-12s %10s %10s" $clock [ns $clock_setup] [ns $clock_hold]]
}
lappend lines "" [text report_tns -max -digits 4] [text report_tns -min -digits 4]

lappend lines [section "Setup by path group"] [text report_checks -path_delay max -format slack_only -digits 4]
lappend lines [section "Hold by path group"] [text report_checks -path_delay min -format slack_only -digits 4]
set limits [text report_check_types -max_slew -max_capacitance -violators -digits 4]
lappend lines [section "Slew and capacitance over the limits"] [expr {[string trim $limits] eq "" ? "none" : $limits}]

# Fanout over the limit, with the antenna diodes on each net counted apart,
# because the timer counts them as loads and sign-off's fanout check does not.
lappend lines [section "Fanout over the limit"] \
    [format "%-40s %6s %7s %7s %8s" Driver Limit Fanout Diodes Others]
set over 0
foreach line [split [text report_check_types -max_fanout -violators] \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+-?\d+ \(VIOLATED\)$} [string trim $line] -> name limit fanout]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports $name]
    }
    set diodes 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set master [[sta::sta_to_db_inst [$load instance]] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
    set others [expr {$fanout - $diodes}]
    if {$others > $limit} {
        incr over
    }
    lappend lines [format "%-40s %6d %7d %7d %8d%s" $name $limit $fanout $diodes $others [expr {$others > $limit ? "  over" : ""}]]
}
lappend lines "" "$over drivers over the limit without the diodes"

lappend lines [section "Worst setup paths, five a group"] \
    [text report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4]
lappend lines [section "Worst hold paths, five a group"] \
    [text report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4]

set file [open $report w]
puts $file [join $lines \n]
close $file
