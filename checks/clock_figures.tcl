# Clock figures of one level at one corner, from its final netlist and SPEF

set corner $::env(CORNER)
set out [open $::env(FIGURES) w]
set status 0

proc fail {text} {
    puts "FAIL: $text"
    record fail $text
    set ::status 1
}

proc record {args} {
    puts $::out [join $args \t]
}

proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc is_number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Design
read_liberty [file join $::env(CELL_LIB_DIR) sg13g2_stdcell_$corner.lib]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# A driver without a net is left out, as in flat timing. Any other driver
# without parasitics means the SPEF is not this netlist's.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {![regexp {^\S+$} $line]} continue
    set name [string map {[ \\[ ] \\]} $line]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "unknown driver $line in the annotation report"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
        incr unannotated
    }
}
if {$unannotated} {
    fail "$unannotated drivers have no parasitics in $::env(SPEF)"
}

# Registers and port registers by clock
# A port register is one that a port's path starts or ends at, through any
# logic, with the asynchronous set and clear pins left out.
set register_clocks {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    record clock $clock [get_property [get_clocks $clock] period]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        dict set register_clocks [get_full_name $cell] [get_full_name $pin]
    }
}
set port_registers {}
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clocks $cell] && [get_property $pin name] ni {RESET_B SET_B}} {
            dict set port_registers [dict get $register_clocks $cell] 1
        }
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clocks $cell]} {
            dict set port_registers [dict get $register_clocks $cell] 1
        }
    }
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $register_clocks $cell]} continue
        set arrival [midway $pin]
        if {![is_number $arrival]} {
            fail "$clock reaches no arrival at $name"
            continue
        }
        record register $clock $name $arrival [dict exists $port_registers $name]
    }
}

# Memory clock pins
foreach cell [get_cells -hierarchical -quiet -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter is_clock] {
        foreach clock [get_property $pin clocks] {
            record memory [get_name $clock] [get_full_name $pin] [midway $pin]
        }
    }
}

# Partition clock pins at the top, whose arrival the partition's own tree
# adds to
foreach cell [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *] {
    foreach pin [get_pins -of_objects $cell -filter is_clock] {
        foreach clock [get_property $pin clocks] {
            record partition [get_name $clock] [get_full_name $pin] [midway $pin]
        }
    }
}

close $out
exit $status
