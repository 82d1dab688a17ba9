# Spare cells on a routed level (release 1.2): the groups that
# flow/spares/plan.py placed in the gaps that fill cells hold, every input
# tied low, outputs open, no released cell moved or resized, clock wires
# untouched. Writes 5_2_route for the marker and finish stages.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
read_kit_corners
read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers
source [file join $flow_dir rules clock_rule.tcl]
source [file join $flow_dir rules padding.tcl]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_2_route.rpt]
file delete $report
report_corners "released" $report

# Released cells and clock wires
remove_fillers
set released [dict create]
set released_at [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
    dict set released_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "spares: [dict size $released] cells in the released database, fill removed"

# A flip-flop's master, clock gates aside
proc sequential {master} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}]
}

# Clock nets: from every clock pin back through buffers, inverters and the
# clock pins of clock gates, up to a port or a macro
proc clock_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    set found [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            set inputs [lmap input [$inst getITerms] {
                expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}
            }]
            set clock_inputs [lmap input $inputs {
                expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}
            }]
            if {[llength $clock_inputs]} {
                set inputs $clock_inputs
            } elseif {[sequential [$inst getMaster]]} {
                continue
            }
            foreach input $inputs {
                lappend queue [$input getNet]
            }
        }
    }
    return [dict values $found]
}

proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "none"
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set clock_prints [dict create]
foreach net [clock_nets] {
    dict set clock_prints [$net getName] [wire_print $net]
}
puts "spares: [dict size $clock_prints] clock nets"
set signal_prints [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signal_prints [$net getName] [wire_print $net]
    }
}

# Spare cells, places and ties from the plan (flow/spares/plan.py)
source $::env(SPARE_PLAN)
set spares {}
foreach cell $spare_cells {
    lassign $cell name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
}
set ties 0
foreach tie $spare_ties {
    lassign $tie name loads
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: no tie cell $name"
    }
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach load $loads {
        lassign $load load_name pin
        set iterm [[$block findInst $load_name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            error "spares: $load_name/$pin is no free input"
        }
        $iterm connect $net
    }
    incr ties
}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        }
    }
}
set spare_at [dict create]
foreach inst $spares {
    dict set spare_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_connect
puts "spares: $spare_groups groups for $spare_registers registers, [llength $spares] cells, $ties of them ties"

proc legalize {} {
    global block released
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setPlacementStatus [dict get $released [$inst getName]]
        }
    }
}
global_route -start_incremental
legalize
check_placement -verbose
set moved {}
dict for {name place} $released_at {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "spares: [llength $moved] released cells moved, resized or removed, first [lindex $moved 0]"
}
set shifted {}
dict for {name place} $spare_at {
    if {[list {*}[[$block findInst $name] getLocation] [[$block findInst $name] getOrient]] ne $place} {
        lappend shifted $name
    }
}
foreach name [lrange $shifted 0 19] {
    set inst [$block findInst $name]
    puts "spares: $name planned at [dict get $spare_at $name], legalized at [$inst getLocation] [$inst getOrient]"
}
if {[llength $shifted]} {
    error "spares: the legalizer moved [llength $shifted] spare cells from their planned places, first [lindex $shifted 0]"
}
global_route -end_incremental

detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt] \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed $route_seed -verbose 1 \
    -skip_antennas
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp
    legalize
    global_connect
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed [expr {$route_seed + 1}] -verbose 1
}
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 5_2_route_drc.rpt]
set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_antenna.rpt]]
puts "antenna violations: $antennas"
check_wiring

# Clock wires as released, and the signal nets that the router touched
set changed {}
dict for {name print} $clock_prints {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_print $net] ne $print} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "spares: [llength $changed] clock nets routed again, first [lindex $changed 0]"
}
set rerouted {}
dict for {name print} $signal_prints {
    set net [$block findNet $name]
    if {$net ne "NULL" && [wire_print $net] ne $print} {
        lappend rerouted $name
    }
}
puts "spares: clock wires as released, [llength $rerouted] released signal nets routed again"
save_stage 5_2_route

set file [open [file join $::env(REPORTS_DIR) spares.txt] w]
puts $file "groups $spare_groups"
puts $file "cells [llength $spares]"
puts $file "ties $ties"
puts $file "registers $spare_registers"
puts $file "released signal nets routed again [llength $rerouted]"
close $file

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "5_2 spares" $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
