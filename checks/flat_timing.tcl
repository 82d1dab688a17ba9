# Timing of the top with each lane's routed netlist and parasitics in place

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out_dir $::env(FLAT_DIR)
set lane_view [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : ""}]
set session [expr {$lane_view eq "" ? "flat" : "view"}]
file mkdir $out_dir
set faults {}
set notes {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}

# Runs a step with its messages captured. A warning or error that is not on
# the expected list is a fault.
proc captured {name script {expected {}}} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        fault "$name: $message"
        return -code error -errorcode recorded $message
    }
    foreach line [split $log \n] {
        if {![regexp {WARNING|ERROR|Warning|Error} $line]} continue
        set known 0
        foreach pattern $expected {
            set known [expr {$known || [regexp $pattern $line]}]
        }
        if {!$known} {
            fault "$name: $line"
        }
    }
    return $log
}

proc escaped {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc report_text {args} {
    with_output_to_variable text [list report_checks {*}$args -digits 4 -no_line_splits]
    return $text
}

# Worst slack of each path group, or each endpoint's with -slack_max
proc group_slacks {args} {
    set found {}
    foreach line [split [report_text {*}$args -format slack_only] \n] {
        if {[string trim $line] eq "" || [regexp {^(Group\s+Slack|-+|No paths found\.)$} [string trim $line]]} continue
        if {[regexp {^(.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
            lappend found $group $slack
        } else {
            fault "unread line of report_checks: $line"
        }
    }
    return $found
}

# Start, end and slack of the worst paths
proc worst_paths {count args} {
    set found {}
    set text [report_text {*}$args -format summary -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(Startpoint\s+Endpoint\s+Slack|-+|No paths found\.)$} $line]} continue
        if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9]+\.[0-9]+)$} $line -> start end slack]} {
            lappend found [list $start $end $slack]
        } else {
            fault "unread line of report_checks: $line"
        }
    }
    return [lrange [lsort -real -index 2 $found] 0 [expr {$count - 1}]]
}

proc worst {slacks} {
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

proc ns {value} {
    if {$value eq ""} {
        return -
    }
    format %.3f $value
}

proc difference {value other} {
    if {$value eq "" || $other eq ""} {
        return -
    }
    format %+.3f [expr {$value - $other}]
}

# Design
set loaded [catch {
    captured liberty {
        read_liberty [file join $::env(CELL_LIB_DIR) sg13g2_stdcell_$::corner.lib]
        foreach lib $::env(MACRO_LIBS_[string toupper [lindex [split $::corner _] 0]]) {
            read_liberty $lib
        }
    }
    if {$lane_view ne ""} {
        captured "lane view" {read_liberty $::lane_view}
    }

    captured netlists {
        read_verilog $::env(TOP_VERILOG)
        if {$::lane_view eq ""} {
            read_verilog $::env(LANE_VERILOG)
        }
    }
    captured link {
        if {![link_design -no_black_boxes sdt_top]} {
            error "cells missing from the Liberty files"
        }
    } {LPN-0068}

    set lanes [lsort [lmap cell [get_cells -filter "ref_name == sdt_lane" *] {get_full_name $cell}]]
    if {![llength $lanes]} {
        error "no sdt_lane instance in the top"
    }

    captured "top parasitics" {read_spef $::env(TOP_SPEF)}
    if {$lane_view eq ""} {
        foreach lane $lanes {
            captured "$lane parasitics" [list read_spef -path $lane $::env(LANE_SPEF)]
        }
    }

    # The SDC's port_delays proc filters each name list for inputs and
    # outputs and skips an empty result, which only warns. On the Liberty
    # view, case analysis cannot reach inside the lane (STA-3793, on
    # rst_sample_n in shift), which that view's comparison only notes.
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    set expected {STA-3486}
    if {$lane_view ne ""} {
        lappend expected STA-3793
    }
    set log [captured constraints {read_sdc $::env(SDC_FILE)} $expected]
    foreach line [split $log \n] {
        if {[regexp {STA-3793\]\s*(.*)$} $line -> text]} {
            lappend notes "Liberty view: $text"
        }
    }
    set_propagated_clock [all_clocks]
} message]
if {$loaded && $::errorCode ne "recorded"} {
    fault "not read: $message"
}

# Lane boundary, by port bus: inputs and outputs, clocks left out
proc boundary_buses {lanes} {
    set buses {}
    foreach lane $lanes {
        foreach pin [get_pins $lane/*] {
            if {[llength [get_property $pin clocks]]} continue
            set bus [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
            dict set buses [get_property $pin direction] $bus 1
        }
    }
    return $buses
}

proc boundary_pins {lanes direction {bus *}} {
    set pins {}
    foreach lane $lanes {
        foreach pin [get_pins $lane/* -filter "direction == $direction"] {
            if {[llength [get_property $pin clocks]]} continue
            set name [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
            if {$bus eq "*" || $name eq $bus} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Worst setup and hold through a set of lane pins. On the Liberty view an
# input pin ends the path, since its checks stand in for the lane's inside.
proc boundary_slacks {pins direction} {
    set through [expr {$::session eq "view" && $direction eq "input" ? "-to" : "-through"}]
    list [worst [dict values [group_slacks -path_delay max $through $pins -group_path_count 1]]] \
        [worst [dict values [group_slacks -path_delay min $through $pins -group_path_count 1]]]
}

set boundary {}
if {!$loaded} {
    dict for {direction buses} [boundary_buses $lanes] {
        foreach bus [lsort [dict keys $buses]] {
            dict set boundary $direction $bus [boundary_slacks [boundary_pins $lanes $direction $bus] $direction]
        }
    }
}

# Liberty view: boundary slacks only, for the flat session to compare
if {$session eq "view"} {
    set file [open [file join $out_dir view_${mode}_$corner.txt] w]
    foreach note $notes {
        puts $file [list note $note]
    }
    dict for {direction buses} $boundary {
        dict for {bus slacks} $buses {
            puts $file [list $direction $bus {*}$slacks]
        }
    }
    close $file
    exit [expr {[llength $faults] > 0}]
}

# Parasitics
# A driver whose output pin has no net (a buffer left without loads) has
# nothing to annotate and is only counted.
set dangling {}
if {!$loaded} {
    set log [captured annotation {report_parasitic_annotation -report_unannotated}]
    set missing {}
    foreach line [split $log \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line]} continue
        if {[regexp {^\S+$} $line]} {
            set pin [get_pins -quiet [escaped $line]]
            if {![llength $pin]} {
                fault "annotation: unknown driver $line"
            } elseif {![llength [get_nets -quiet -of_objects $pin]]} {
                lappend dangling $line
            } else {
                set level [expr {[regexp {^(u_lane[0-9]+)/} $line -> lane] ? $lane : "top"}]
                dict lappend missing $level $line
            }
            continue
        }
        fault "annotation: unread line $line"
    }
    dict for {level pins} $missing {
        fault "$level: [llength $pins] drivers not or only partly annotated, first [lrange $pins 0 2]"
    }
}

# Constraints
# An input that the top leaves unread has no path at all, so check_setup's
# listing of it as an unconstrained endpoint is only noted.
# A spare flip-flop's clock pin is tied to a constant, so check_setup lists
# it as unclocked; any other unclocked pin is a fault.
set unread {}
set spare_clocks 0
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
if {!$loaded} {
    set log [captured constraints {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops} {
        {^Warning: There are [0-9]+ unconstrained endpoints\.$}
        {^Warning: There are [0-9]+ unclocked register/latch pins\.$}
    }]
    set listing ""
    foreach line [split $log \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} {
            set listing endpoints
        } elseif {[regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
            set listing unclocked
        } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet [escaped $name]]
            if {[llength $pin] && [tied $pin]} {
                incr spare_clocks
            } else {
                fault "constraints: register pin $name is not clocked"
            }
        } elseif {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            set listing other
        } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [get_ports -quiet [escaped $name]]
            if {[llength $port] && [get_property $port direction] eq "input" &&
                [llength [get_fanout -from $port]] == 1} {
                lappend unread $name
            } else {
                fault "constraints: $name is not timed"
            }
        } elseif {$listing ne "other"} {
            fault "constraints: unread line $line"
        }
    }
}

# Slack by path group
set groups {}
set totals {max {} min {}}
set worst_path {}
if {!$loaded} {
    foreach side {max min} {
        foreach {group slack} [group_slacks -path_delay $side -group_path_count 1] {
            dict set groups $group $side worst $slack
            dict set groups $group $side total 0.0
        }
        foreach {group slack} [group_slacks -path_delay $side -slack_max 0 -group_path_count 1000000] {
            dict set groups $group $side total [expr {[dict get $groups $group $side total] + $slack}]
        }
        set overall [worst_slack -$side]
        if {$overall > 1e20} {
            fault "no $side paths"
            continue
        }
        set listed {}
        dict for {group sides} $groups {
            if {[dict exists $sides $side]} {
                lappend listed [dict get $sides $side worst]
            }
        }
        set listed [worst $listed]
        if {$listed eq "" || abs($listed - $overall) > 0.001} {
            fault "$side slack: report_checks gives [ns $listed], worst_slack [ns $overall]"
        }
        dict set totals $side [list $overall [total_negative_slack -$side]]
        dict set worst_path $side [lindex [worst_paths 1 -path_delay $side] 0]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$overall < 0} {
            fault "$check slack [ns $overall] ns, TNS [ns [total_negative_slack -$side]] ns"
        }
    }
}

# Paths across the lane boundary
set crossing {}
set path_file [open [file join $out_dir ${mode}_$corner.paths] w]
if {!$loaded} {
    foreach {direction label} {input "into the lanes" output "out of the lanes"} {
        set pins [boundary_pins $lanes $direction]
        foreach side {max min} {
            set paths [worst_paths 3 -path_delay $side -through $pins]
            if {![llength $paths]} {
                fault "no $side path $label"
            }
            dict set crossing $direction $side $paths
            puts $path_file [report_text -path_delay $side -through $pins -format full_clock_expanded]
        }
    }
}
close $path_file

# Clock arrival at registers and memories, late and rising
set arrivals {}
if {!$loaded} {
    set memories {}
    foreach cell [get_cells -hierarchical -quiet -filter "is_memory == 1" *] {
        dict set memories [get_full_name $cell] 1
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set cell [regsub {/[^/]+$} $name {}]
            set level [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : "top"}]
            set kind [expr {[dict exists $memories $cell] ? "memories" : "registers"}]
            dict lappend arrivals "$clock $level $kind" [get_property $pin arrival_max_rise]
        }
    }
}

# Lane boundary seen flat and through the lane's Liberty view
set view_file [file join $out_dir view_${mode}_$corner.txt]
set view {}
if {[file exists $view_file]} {
    set file [open $view_file]
    foreach line [split [string trim [read $file]] \n] {
        if {[lindex $line 0] eq "note"} {
            lappend notes [lindex $line 1]
            continue
        }
        lassign $line direction bus setup hold
        dict set view $direction $bus [list $setup $hold]
    }
    close $file
} else {
    lappend notes "no Liberty view of the lane was timed"
}

# Report
proc crossing_worst {direction side} {
    if {![dict exists $::crossing $direction $side]} {
        return "-"
    }
    ns [lindex [dict get $::crossing $direction $side] 0 2]
}

set result [expr {[llength $faults] ? "FAIL" : "pass"}]
lassign [dict get $totals max] setup_worst setup_total
lassign [dict get $totals min] hold_worst hold_total
set row [format "%-6s %-16s %9s %9s %9s %9s %9s %9s %9s %9s  %s" $mode $corner \
    [ns $setup_worst] [ns $setup_total] [ns $hold_worst] [ns $hold_total] \
    [crossing_worst input max] [crossing_worst input min] \
    [crossing_worst output max] [crossing_worst output min] $result]

set summary [file join $out_dir summary.txt]
set first [expr {![file exists $summary]}]
set file [open $summary a]
if {$first} {
    puts $file "Flat timing of sdt_top with the lanes' routed netlists and parasitics, slack in ns\n"
    puts $file [format "%-6s %-16s %19s %19s %19s %19s" "" "" "Setup" "Hold" "Into lanes" "Out of lanes"]
    puts $file [format "%-6s %-16s %9s %9s %9s %9s %9s %9s %9s %9s  %s" Mode Corner \
        WNS TNS WNS TNS setup hold setup hold Result]
}
puts $file $row
close $file

set file [open [file join $out_dir details.txt] a]
puts $file "\n$mode, $corner\n"
puts $file [format "  %-14s %9s %9s %9s %9s" "Path group" "Setup WNS" "TNS" "Hold WNS" "TNS"]
dict for {group sides} $groups {
    set values {}
    foreach side {max min} {
        foreach item {worst total} {
            lappend values [ns [expr {[dict exists $sides $side $item] ? [dict get $sides $side $item] : ""}]]
        }
    }
    puts $file [format "  %-14s %9s %9s %9s %9s" $group {*}$values]
}
foreach {side check} {max setup min hold} {
    if {[dict exists $worst_path $side]} {
        lassign [dict get $worst_path $side] start end slack
        puts $file [format "  Worst %-5s %8s  %s -> %s" $check [ns $slack] $start $end]
    }
}

foreach {direction label} {input "Into the lanes" output "Out of the lanes"} {
    foreach {side check} {max setup min hold} {
        puts $file "\n  $label, $check"
        if {[dict exists $crossing $direction $side]} {
            foreach path [dict get $crossing $direction $side] {
                lassign $path start end slack
                puts $file [format "  %8s  %s -> %s" [ns $slack] $start $end]
            }
        }
    }
}

puts $file "\n  Lane boundary by port, worst of the lanes: flat, Liberty view and their difference"
puts $file [format "  %-7s %-14s %8s %8s %8s   %8s %8s %8s" "" "Port" "Setup" "view" "diff" "Hold" "view" "diff"]
dict for {direction buses} $boundary {
    dict for {bus slacks} $buses {
        set values {}
        foreach index {0 1} {
            set flat [lindex $slacks $index]
            set other [expr {[dict exists $view $direction $bus] ? [lindex [dict get $view $direction $bus] $index] : ""}]
            lappend values [ns $flat] [ns $other] [difference $flat $other]
        }
        puts $file [format "  %-7s %-14s %8s %8s %8s   %8s %8s %8s" $direction $bus {*}$values]
    }
}

puts $file "\n  Clock arrival, late and rising: count, earliest, mean, latest"
foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    puts $file [format "  %-32s %6d %8.3f %8.3f %8.3f" $key [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

if {[llength $dangling]} {
    lappend notes "[llength $dangling] drivers have no net: [join $dangling {, }]"
}
if {[llength $unread]} {
    lappend notes "[llength $unread] inputs are unread: [join $unread {, }]"
}
if {$spare_clocks} {
    lappend notes "$spare_clocks register clock pins are tied to a constant (spare flip-flops) and not clocked"
}
if {[llength $notes] || [llength $faults]} {
    puts $file ""
}
foreach note $notes {
    puts $file "  note: $note"
}
foreach text $faults {
    puts $file "  FAIL: $text"
}
close $file

exit [expr {[llength $faults] > 0}]
