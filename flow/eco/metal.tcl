# Metal-only ECO of a routed level: spare outputs take the changed pins, the
# nets that lose them keep every wire but the branches to those pins, and
# only the new nets are routed, on the layer plan's layers. No cell is
# added, removed, moved or resized, and fill stays. Writes the final stage.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
read_kit_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [file join $::env(REPORTS_DIR) 6_metal_eco.rpt]
file delete $report
report_corners "released" $report
source $::env(METAL_PLAN)
# Layers the change may touch, and the routing layers of the new nets
set plan_layers [split $::env(METAL_LAYERS) ,]
set plan_metals [split $::env(METAL_ROUTE_LAYERS) -]

# Cells and wires as released
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return "none"
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
}
set prints [dict create]
foreach net [$block getNets] {
    dict set prints [$net getName] [wire_print $net]
}
puts "metal eco: [dict size $places] cells and [dict size $prints] nets in the released database"

# Nets that lose pins keep the plan's wire pieces
proc encode {net pieces} {
    global block tech
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece $pieces {
        lassign $piece kind layer_name x y a b c d
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "metal eco: no layer $layer_name"
        }
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        switch $kind {
            segment {
                $encoder addPoint $a $b
            }
            via {
                set via [$tech findVia $a]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $a]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    error "metal eco: no via $a"
                }
            }
            rect {
                $encoder addRect $a $b $c $d
            }
            default {
                error "metal eco: unknown wire piece $piece"
            }
        }
    }
    $encoder end
}

set old_nets {}
foreach move $metal_moves {
    lassign $move inst_name pin old_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        error "metal eco: $inst_name/$pin is not on net $old_name"
    }
    $iterm disconnect
    lappend old_nets $old_name
}
set kept [dict create]
foreach {name pieces} $metal_kept {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal eco: no net $name"
    }
    encode $net $pieces
    dict set prints $name [wire_print $net]
    dict set kept $name $pieces
    puts "metal eco: $name keeps [llength $pieces] wire pieces"
}
set old_nets [lsort -unique $old_nets]

# A released cell that the change leaves without a load stays in place with
# its inputs as they are, and its output and the empty net are taken off
set freed {}
foreach item $metal_freed {
    lassign $item inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        error "metal eco: $inst_name/$pin still has loads"
    }
    $iterm disconnect
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set old_nets [lsearch -all -inline -not -exact $old_nets [$net getName]]
    dict unset kept [$net getName]
    odb::dbNet_destroy $net
    lappend freed $inst_name
}

# New nets from the spares' open outputs. Each pin takes the nearest spare
# that is not excluded, or one that already serves a pin of the same value
# if that is no more than the share reach farther.
set share_reach 25.0
set most_loads 4
set excluded {}
set serving [dict create]

proc assign {key} {
    global metal_candidates excluded serving share_reach most_loads
    set options [dict get $metal_candidates $key]
    set free {}
    set shared {}
    foreach option $options {
        lassign $option spare output value length
        if {$spare in $excluded} continue
        if {[dict exists $serving $spare]} {
            if {[llength [dict get $serving $spare]] < $most_loads} {
                lappend shared $option
            }
        } else {
            lappend free $option
        }
    }
    set free [lsort -real -index 3 $free]
    set shared [lsort -real -index 3 $shared]
    if {![llength $free] && ![llength $shared]} {
        error "metal eco: no spare left for [join $key /]"
    }
    set pick [lindex $free 0]
    if {[llength $shared] && (![llength $free] || [lindex $shared 0 3] <= [lindex $free 0 3] + $share_reach)} {
        set pick [lindex $shared 0]
    }
    dict lappend serving [lindex $pick 0] $key
    return $pick
}

proc connect_pin {key} {
    global block new_nets used prefix
    lassign [assign $key] spare_name spare_pin
    set spare [$block findInst $spare_name]
    if {$spare eq "NULL"} {
        error "metal eco: no spare $spare_name"
    }
    set output [$spare findITerm $spare_pin]
    set net_name $::env(METAL_PREFIX)$spare_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {[$output getNet] ne "NULL"} {
            error "metal eco: spare $spare_name/$spare_pin is already in use on [[$output getNet] getName]"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        $output connect $net
        lappend new_nets $net_name
        lappend used $spare_name
    }
    lassign $key inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect $net
}

# A spare whose new net can't be routed without moving released wires is
# given up: its pins go to their next spares
proc give_up {net_name} {
    global block new_nets used excluded serving
    set net [$block findNet $net_name]
    set spare_name [string range $net_name [string length $::env(METAL_PREFIX)] end]
    set keys [dict get $serving $spare_name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    set new_nets [lsearch -all -inline -not -exact $new_nets $net_name]
    set used [lsearch -all -inline -not -exact $used $spare_name]
    dict unset serving $spare_name
    lappend excluded $spare_name
    puts "metal eco: spare $spare_name given up, its pins go to their next spares"
    return $keys
}

# Released nets that take a pin are joined to it outside the incremental
# session, which would take their wires off, and the router goes on from
# their wires
set reused_nets {}
foreach {key name} $metal_reuse {
    lassign $key inst_name pin
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal eco: no net $name"
    }
    [[$block findInst $inst_name] findITerm $pin] connect $net
    lappend reused_nets $name
}
set reused_nets [lsort -unique $reused_nets]

set_routing_layers -signal [lindex $plan_metals 0]-[lindex $plan_metals end]
global_route -start_incremental
set new_nets {}
set used {}
foreach {key options} $metal_candidates {
    connect_pin $key
}
global_route -end_incremental
puts "metal eco: [llength $new_nets] new nets from spares [join $used {, }]"

# Nothing else moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $places]} {
    error "metal eco: [llength $moved] cells added, moved or resized, first [lindex $moved 0]"
}

# Released nets that the router moved to make way, or mended where the
# released wire had a loop, get their released wires back, and the result
# is checked again
proc released_pieces {def_path names} {
    set found [dict create]
    set file [open $def_path]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set name $net
            continue
        }
        if {$name ni $names} continue
        set line [string trim [regsub {;$} [regsub {^\+ ROUTED} [string trim $line] NEW] {}]]
        if {![regexp {^NEW (\S+)(?: TAPER)? (.*)$} $line -> layer rest]} continue
        if {[regexp {^\( (\d+) (\d+) \) \( (\S+) (\S+) \)$} $rest -> x y a b]} {
            if {$a eq "*"} {set a $x}
            if {$b eq "*"} {set b $y}
            dict lappend found $name [list segment $layer $x $y $a $b]
        } elseif {[regexp {^\( (\d+) (\d+) \) (\S+)$} $rest -> x y via]} {
            dict lappend found $name [list via $layer $x $y $via]
        } elseif {[regexp {^\( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x y a b c d]} {
            dict lappend found $name [list rect $layer $x $y $a $b $c $d]
        } else {
            error "metal eco: unread wire of $name in $def_path: $line"
        }
    }
    close $file
    return $found
}

proc moved_nets {} {
    global block prints new_nets old_nets
    set moved {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name in $new_nets || $name in $::reused_nets} continue
        if {![dict exists $prints $name] || [wire_print $net] ne [dict get $prints $name]} {
            lappend moved $name
        }
    }
    return $moved
}

proc count_markers {} {
    detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 6_metal_eco_drc.rpt]
    set file [open [file join $::env(REPORTS_DIR) 6_metal_eco_drc.rpt]]
    set count [llength [regexp -all -inline -line {^violation type:} [read $file]]]
    close $file
    return $count
}

proc give_back {names} {
    global block kept
    set pieces [released_pieces $::env(ECO_START_DEF) $names]
    dict for {name planned} $kept {
        dict set pieces $name $planned
    }
    foreach name $names {
        if {![dict exists $pieces $name]} {
            error "metal eco: no released wire of $name"
        }
        encode [$block findNet $name] [dict get $pieces $name]
    }
}

# Wire pieces of nets in a DEF, for comparing with the released ones
proc piece_layers {piece} {
    lassign $piece kind layer x y name
    if {$kind ne "via"} {
        return [list $layer]
    }
    set order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
    set index [lsearch -exact $order $layer]
    return [lrange $order $index [expr {$index + 2}]]
}

# Changes of released nets off the plan's layers, against the pieces the
# plan keeps or the released ones
proc off_plan_changes {names} {
    global block kept plan_layers results
    if {![llength $names]} {
        return {}
    }
    set scratch [file join $results 6_metal_eco_round.def]
    write_def $scratch
    set now [released_pieces $scratch $names]
    file delete $scratch
    set before [released_pieces $::env(ECO_START_DEF) $names]
    dict for {name planned} $kept {
        dict set before $name $planned
    }
    set found {}
    foreach name $names {
        set old [dict get $before $name]
        set new [dict get $now $name]
        foreach piece [concat [lmap p $old {expr {$p in $new ? [continue] : $p}}] \
                [lmap p $new {expr {$p in $old ? [continue] : $p}}]] {
            foreach layer [piece_layers $piece] {
                if {$layer ni $plan_layers} {
                    lappend found "$name on $layer"
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The new nets and the released nets that take a pin are routed, on the
# plan's layers. The router may move released wires to make way. A round
# whose changes reach a layer outside the plan is undone and routed again
# with the next seed, since with the same one the router tends to take the
# same way, and a new net that still leaves markers gives up its spare.
proc route_round {round} {
    global block new_nets reused_nets kept plan_metals signal_layers route_time_limit route_seed
    if {$round > 0} {
        foreach name $reused_nets {
            encode [$block findNet $name] [dict get $kept $name]
        }
        set_routing_layers -signal [lindex $plan_metals 0]-[lindex $plan_metals end]
        global_route -start_incremental
        foreach name $new_nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 6_metal_eco_drc.rpt] \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -or_seed [expr {$route_seed + $round}] -verbose 1 \
        -first_nets [concat $new_nets $reused_nets] -no_timing -skip_antennas
    set_routing_layers -signal $signal_layers
}

for {set round 0} {$round <= 8} {incr round} {
    if {$round > 0} {
        set moved [moved_nets]
        if {[llength $moved]} {
            give_back $moved
        }
    }
    route_round $round
    set markers [count_markers]
    set moved [moved_nets]
    set off [off_plan_changes [concat $reused_nets $moved]]
    puts "metal eco: round $round, $markers markers, [llength $moved] released nets moved to make way,\
 [llength $off] changes off the plan"
    if {$markers == 0 && ![llength $off]} break
    if {$markers == 0} continue
    set file [open [file join $::env(REPORTS_DIR) 6_metal_eco_drc.rpt]]
    set blocked [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        expr {$name in $new_nets ? $name : [continue]}
    }]]
    close $file
    if {[llength $blocked] && $round >= 1} {
        set_routing_layers -signal [lindex $plan_metals 0]-[lindex $plan_metals end]
        global_route -start_incremental
        set keys {}
        foreach name $blocked {
            lappend keys {*}[give_up $name]
        }
        foreach key $keys {
            connect_pin $key
        }
        global_route -end_incremental
        set_routing_layers -signal $signal_layers
    }
}
# Each released net that the router moved gets its released wire back
# where that leaves no marker, such as a net far from the change whose
# released wire had a loop that the router mended
set moved [moved_nets]
if {$markers == 0 && [llength $moved]} {
    set scratch [file join $results 6_metal_eco_round.def]
    write_def $scratch
    set routed [released_pieces $scratch $moved]
    file delete $scratch
    foreach name $moved {
        give_back [list $name]
        if {[count_markers] > 0} {
            encode [$block findNet $name] [dict get $routed $name]
        } else {
            puts "metal eco: $name has its released wire back"
        }
    }
    set markers [count_markers]
}
set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 6_metal_eco_antenna.rpt]]
check_wiring
set rerouted [moved_nets]
save_stage final
write_verilog $results/final.v

# Released nets that took a pin or made way: every piece added or taken
# off lies on the plan's layers
set off_plan [off_plan_changes [concat $reused_nets $rerouted]]

# New wires on the plan's layers alone
set file [open $results/final.def]
set in_nets 0
set name ""
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS } $line]
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        set name $net
    }
    if {$name in $new_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            if {$layer ni $plan_layers} {
                lappend off_plan "$name on $layer"
            }
        }
        foreach {match via} [regexp -all -inline {\) (Via\d|TopVia\d)\S*} $line] {
            if {$via ni $plan_layers} {
                lappend off_plan "$name through $via"
            }
        }
    }
}
close $file

set file [open $report a]
puts $file "metal eco: spares used [join $used {, }]"
puts $file "metal eco: nets given pieces of their wires back [join $old_nets {, }]"
puts $file "metal eco: new nets [join $new_nets {, }]"
puts $file "metal eco: freed cells [join $freed {, }]"
puts $file "metal eco: released nets that took a pin [join $reused_nets {, }]"
puts $file "metal eco: released nets the router moved to make way [llength $rerouted]: [join $rerouted {, }]"
puts $file "metal eco: markers $markers, antenna nets $antennas, new wire off the layer plan [llength $off_plan]"
close $file
puts "metal eco: [llength $rerouted] released nets moved to make way, $markers markers, $antennas antenna nets,\
 [llength $off_plan] changes off the layer plan"
if {$markers > 0 || $antennas > 0 || [llength $off_plan]} {
    error "metal eco: $markers markers, $antennas antenna nets, off plan: [join [lrange $off_plan 0 4] {, }]"
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "6_metal_eco" $report
report_design_area >> $report

# Setup and hold of the paths through each used spare, and of the paths
# from the registers whose inputs changed
set file [open $report a]
foreach spare $used {
    set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
    foreach corner {slow fast} {
        foreach delay {max min} {
            utl::redirectStringBegin
            report_checks -through $output -path_delay $delay -corner $corner -format end -digits 3
            set text [string trim [utl::redirectStringEnd]]
            if {[string match "*No paths found*" $text]} {
                set text "no timed path"
            } elseif {$text eq ""} {
                error "metal eco: no timing report through $spare"
            }
            puts $file "metal eco: through $spare at $corner, [expr {$delay eq "max" ? "setup" : "hold"}]: $text"
        }
    }
}
set changed [lsort -unique [lmap move $metal_moves {lindex $move 0}]]
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst {}
        foreach name $changed {
            set path [lindex [find_timing_paths -from [get_cells $name] -path_delay $delay -corner $corner] 0]
            if {$path ne ""} {
                lappend worst [get_property $path slack]
            }
        }
        puts $file "metal eco: from the changed registers at $corner, [expr {$delay eq "max" ? "setup" : "hold"}]\
 slack [expr {[llength $worst] ? [format %.3f [expr {[tcl::mathfunc::min {*}$worst]}]] : "none"}] ns"
    }
}
close $file
