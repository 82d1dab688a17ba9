# Hand-off SDC of one level, mode and corner: the project's constraints as
# the timer reads them at sign-off, with every value and object resolved

source [file join [file dirname [info script]] session.tcl]
set source_sdc [file normalize $::env(SDC_FILE)]
set output $::env(HANDOFF_SDC)
set signoff_sdc $::env(SIGNOFF_SDC)
read_level

# Command log
# Each SDC command is wrapped, and a call that does not come from inside
# another one is kept with its arguments and the line of the SDC that led
# to it, so that the comment above that line can go with it.
namespace eval handoff {
    variable calls {}
    variable depth 0
    variable reading 0
}

proc handoff::site {} {
    for {set level 1} {$level <= [info frame]} {incr level} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::source_sdc} {
            return [dict get $frame line]
        }
    }
    error "a constraint was set from outside $::source_sdc"
}

proc handoff::called {command args} {
    variable depth
    variable reading
    if {$reading && $depth == 0} {
        variable calls
        lappend calls [list [site] $command $args]
    }
    # The timer reads each frame's command as a list to name the SDC line
    # in its messages, so the call is built before it runs.
    set call [linsert $args 0 ::handoff::real_$command]
    incr depth
    catch {uplevel 1 $call} result options
    incr depth -1
    return -options $options $result
}

proc handoff::read_project {} {
    variable reading 1
    uplevel #0 [list source $::source_sdc]
    set reading 0
}

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_transition
    set_max_capacitance set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing set_sense set_clock_sense set_clock_gating_check
    set_ideal_network set_max_time_borrow
}
foreach command $sdc_commands {
    rename ::$command ::handoff::real_$command
    interp alias {} ::$command {} ::handoff::called $command
}

# Values
proc handoff::quoted {names} {
    foreach name $names {
        if {[regexp {[\s{}\\"]} $name]} {
            error "name '$name' cannot be written in braces"
        }
    }
    set lines [list [lindex $names 0]]
    foreach name [lrange $names 1 end] {
        if {[string length "[lindex $lines end] $name"] > 80} {
            lappend lines $name
        } else {
            lset lines end "[lindex $lines end] $name"
        }
    }
    return "{[join $lines "\n        "]}"
}

proc handoff::objects {value} {
    set kinds {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
    set names {}
    set getter ""
    foreach object $value {
        set kind [sta::object_type $object]
        if {![dict exists $kinds $kind]} {
            error "no SDC query for a $kind"
        }
        if {$getter ne "" && $getter ne [dict get $kinds $kind]} {
            error "objects of two kinds in one argument"
        }
        set getter [dict get $kinds $kind]
        lappend names [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }
    return "\[$getter [quoted $names]\]"
}

proc handoff::word {value} {
    if {[llength $value] && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $value 0]]} {
        return [objects $value]
    }
    if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
        set text [format %.6f $value]
        return [regsub {(\.\d*?[1-9])0+$|\.0+$} $text {\1}]
    }
    if {$value eq ""} {
        error "an empty argument"
    }
    if {[regexp {^[-A-Za-z0-9_.]+$} $value]} {
        return $value
    }
    return [quoted [list $value]]
}

# A long command goes on over lines of at most about 100 characters, and
# an option stays on the line of its value.
proc handoff::flag {word} {
    expr {[string index $word 0] eq "-" && ![string is double -strict $word]}
}

proc handoff::command {name words} {
    set units {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        set next [lindex $words $index+1]
        if {[flag $word] && $index + 1 < [llength $words] && ![flag $next]} {
            lappend units "$word $next"
            incr index
        } else {
            lappend units $word
        }
    }
    set text $name
    set width [string length $name]
    foreach word $units {
        set lines [split $word \n]
        if {$width + 1 + [string length [lindex $lines 0]] > 100} {
            append text " \\\n    "
            set width 4
        } else {
            append text " "
            incr width
        }
        append text $word
        set width [expr {[llength $lines] > 1 ? [string length [lindex $lines end]] : $width + [string length $word]}]
    }
    return $text
}

# Reading the project's constraints
set loaded [catch {constrain handoff::read_project} message]
if {$loaded} {
    puts "Error: $::errorInfo"
    exit 1
}

# Reference pins against sign-off's own reading
set references {}
foreach call $handoff::calls {
    lassign $call line command arguments
    set clock [lsearch -exact $arguments -clock]
    set pin [lsearch -exact $arguments -reference_pin]
    if {$pin >= 0} {
        dict set references [lindex $arguments $clock+1] [get_full_name [lindex $arguments $pin+1]] 1
    }
}
if {![file exists $signoff_sdc]} {
    puts "Error: no $signoff_sdc, which sign-off writes for this mode and corner"
    exit 1
}
set file [open $signoff_sdc]
set signoff_text [read $file]
close $file
set signoff_references {}
foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $signoff_text] {
    dict set signoff_references $clock $pin 1
}
set faults 0
foreach clock [lsort -unique [concat [dict keys $references] [dict keys $signoff_references]]] {
    set ours [expr {[dict exists $references $clock] ? [lsort [dict keys [dict get $references $clock]]] : "none"}]
    set theirs [expr {[dict exists $signoff_references $clock] ? [lsort [dict keys [dict get $signoff_references $clock]]] : "none"}]
    puts "reference of $clock: $ours, sign-off $theirs"
    if {$ours ne $theirs || [llength $ours] != 1} {
        puts "Error: $clock port delays count from $ours here and from $theirs at sign-off"
        incr faults
    }
}
if {$faults} {
    exit 1
}

# Writing
set file [open $source_sdc]
set source_lines [split [read $file] \n]
close $file

# The comment that leads the paragraph of an SDC line, as {first_line text}
proc handoff::comment {line} {
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq ""} {
            return {}
        }
        if {[string index $text 0] eq "#"} break
        incr index -1
    }
    set lines {}
    while {$index >= 0 && [string index [set text [string trim [lindex $::source_lines $index]]] 0] eq "#"} {
        set lines [linsert $lines 0 $text]
        incr index -1
    }
    if {![llength $lines]} {
        return {}
    }
    list [expr {$index + 2}] $lines
}

set root [file normalize $::env(PROJECT_ROOT)]
set relative [string range $source_sdc [string length $root/] end]
set text {}
lappend text "# $design timing constraints, mode $mode, corner $corner, for the hand-off"
lappend text "# Written by flow/handoff/sdc.tcl from $relative as sign-off reads it at this"
lappend text "# corner, with every value and object resolved. Port delays count from the"
lappend text "# clock at the register whose arrival sign-off found nearest the mean here:"
dict for {clock pins} $references {
    lappend text "# $clock at [join [dict keys $pins]]."
}

set previous none
foreach call $handoff::calls {
    lassign $call line command arguments
    lassign [handoff::comment $line] block comment
    if {$block ne $previous} {
        lappend text "" {*}$comment
        set previous $block
    }
    lappend text [handoff::command $command [lmap argument $arguments {handoff::word $argument}]]
}
lappend text "" "# The level is routed, so its clocks are propagated." "set_propagated_clock \[all_clocks\]"

set file [open $output w]
puts $file [join $text \n]
close $file
puts "wrote $output: [llength $handoff::calls] commands"
