# Functional ECO of a routed level: new cones from the patched netlist, old
# cells locked, incremental routing. Writes 5_2_route for the marker and
# finish stages.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
read_kit_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
source [file join $flow_dir rules clock_rule.tcl]
source [file join $flow_dir rules padding.tcl]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_2_route.rpt]
file delete $report
report_corners "released" $report

# Released cells stay where they are
remove_fillers
set released [dict create]
set released_at [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
    dict set released_at [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $released] cells in the released database"

global_route -start_incremental
source $::env(ECO_PATCH)
set touched {}

proc eco_net {reference} {
    global block touched
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        port {
            set term [$block findBTerm $name]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} {
                error "eco: no port $name in the database"
            }
            lappend touched [$term getNet]
            return [$term getNet]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: $name/$pin is not connected in the database"
            }
            lappend touched [$iterm getNet]
            return [$iterm getNet]
        }
        const {
            error "eco: a constant leaf needs a tie cell in the patched netlist"
        }
    }
    error "eco: unknown reference $reference"
}

# New registers, whose clock pins are joined once they are placed
set added {}
set new_registers [dict create]
foreach cell $eco_registers {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set clock_pin ""
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "port"} {
            set term [$block findBTerm [lindex $reference 1]]
            if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clock_pin [list $pin [lindex $reference 1]]
                continue
            }
        }
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    if {$clock_pin eq ""} {
        error "eco: new register $name has no clock port"
    }
    dict set new_registers $name $clock_pin
    lappend added $inst
}

# New cones
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
}

# Endpoints move to the new cones; their old nets lose a load
set endpoints {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    if {[dict exists $new_registers $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no endpoint $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
    }
    $iterm disconnect
    $iterm connect [eco_net $reference]
    lappend endpoints $inst
}

# Output ports that move to the new cones
foreach port $eco_ports {
    lassign $port name reference
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "eco: no port $name in the database"
    }
    if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
    }
    $term disconnect
    $term connect [eco_net $reference]
}

# Removed registers leave the scan chain, whose next link takes the
# removed register's scan input, and then the layout; the logic that only
# they read goes with the dead gates below.
set removed {}
set queue {}
set removed_outputs {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no removed register $name in the database"
    }
    set scan_in [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend removed_outputs [[$output getNet] getName]
    }
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set source [$scan_in getNet]
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
                lappend touched [$load getNet]
                $load disconnect
                $load connect $source
            }
        }
        foreach term [[$output getNet] getBTerms] {
            lappend touched [$term getNet]
            $term disconnect
            $term connect $source
        }
        lappend touched $source
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        lappend touched $net
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend queue [[$other getInst] getName]
            }
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
}
set removed_registers $removed
puts "eco: [llength $removed] registers removed"

# Dead gates
# A cell whose outputs reach no load is removed, and so are the drivers that
# only it read, until none is left. Registers, macros and physical cells
# never go.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isBlock]} {
        return 0
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || [get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

foreach net $touched {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend queue [[$iterm getInst] getName]
        }
    }
}
while {[llength $queue]} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || ![dead $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend queue [[$other getInst] getName]
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        } else {
            lappend touched $net
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        error "eco: [llength [$net getITerms]] pins still read removed register output $name"
    }
}
puts "eco: [llength $added] cells added, [expr {[llength $removed] - [llength $removed_registers]}] dead cells removed"

# New cells start on their endpoint or, inside a cone, on the first cell
# that reads them, and are legalized with every released cell locked. A
# cell whose loads are all new and not yet placed waits for a later pass,
# and one in a loop of new cells starts on a placed cell that drives it.
proc anchor_place {anchor} {
    if {[catch {$anchor getLocation} place]} {
        set box [$anchor getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $place
}

proc placed_neighbour {inst outputs} {
    global released placed_set
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {$outputs != [$iterm isOutputSignal]} continue
        foreach other_term [[$iterm getNet] getITerms] {
            set other [$other_term getInst]
            if {$other ne $inst && ([dict exists $released [$other getName]] || [dict exists $placed_set [$other getName]])} {
                return $other
            }
        }
        if {$outputs} {
            foreach term [[$iterm getNet] getBTerms] {
                return $term
            }
        }
    }
    return ""
}

set placed_set [dict create]
set waiting [lreverse $added]
set by_driver 0
while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
        set anchor [placed_neighbour $inst 1]
        if {$anchor eq ""} {
            lappend left $inst
            continue
        }
        lassign [anchor_place $anchor] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed_set [$inst getName] 1
    }
    if {[llength $left] == [llength $waiting]} {
        set inst [lindex $left 0]
        set anchor [placed_neighbour $inst 0]
        if {$anchor eq ""} {
            error "eco: [$inst getName] has no placed load or driver"
        }
        lassign [anchor_place $anchor] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed_set [$inst getName] 1
        set left [lrange $left 1 end]
        incr by_driver
    }
    set waiting $left
}
puts "eco: [dict size $placed_set] new cells placed, $by_driver of them on a driver"

# Then each new cell moves, a few rounds over, to the mean place of the
# cells it connects to, so that a cone spreads between its leaves and its
# endpoint instead of piling on the endpoint. Clock nets and supplies do
# not pull.
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                lassign [$cell getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]
        }
    }
}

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
legalize

# A new register's clock pin joins the leaf net of the nearest released
# register on its clock's own tree, not a gated one, so that it is clocked
# with its neighbours rather than from the root.
dict for {name clock_pin} $new_registers {
    lassign $clock_pin pin port
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach other [$block getInsts] {
        if {![dict exists $released [$other getName]]} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "clknet_leaf_*_$port" [$net getName]]} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the $port tree for $name"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $best
    lappend touched $best
    puts "eco: new register $name clocked from [$best getName], [expr {$best_distance / double([$block getDefUnits])}] um away"
}

# A released net that new cells read from afar gets a buffer beside its
# driver, which takes those loads: the released driver is not resized, so
# the new wire would otherwise slow every released path through it.
set far_distance [expr {40 * [$block getDefUnits]}]
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set far_nets [dict create]
set far_net_objects [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [dict exists $released [[$source getInst] getName]]
                && [distance [$source getInst] $inst] > $far_distance} {
                dict lappend far_nets [$net getName] $iterm
                dict set far_net_objects [$net getName] $net
            }
        }
    }
}
set far_buffers 0
set far_name 0
foreach name [lsort [dict keys $far_nets]] {
    set net [dict get $far_net_objects $name]
    set driver ""
    foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
            set driver [$source getInst]
        }
    }
    # An earlier ECO's far buffers keep their names
    while {[$block findInst eco_far_$far_name] ne "NULL" || [$block findNet eco_far_net_$far_name] ne "NULL"} {
        incr far_name
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_far_$far_name]
    set output [odb::dbNet_create $block eco_far_net_$far_name]
    incr far_name
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    # Every new load of the net moves to the buffer, near or far
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $released [[$load getInst] getName]] && [$load getInst] ne $buffer} {
            $load disconnect
            $load connect $output
        }
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend touched $net
    incr far_buffers
}
puts "eco: $far_buffers released nets read from over 40 um get a buffer beside their driver"
legalize

# Repair on the new cones only: released cells are neither resized nor
# moved, since repair legalizes the buffers it inserts
proc hold_released {value} {
    global block released
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setDoNotTouch $value
            if {$value} {
                $inst setPlacementStatus LOCKED
            } else {
                $inst setPlacementStatus [dict get $released [$inst getName]]
            }
        }
    }
}
hold_released 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_released 0
legalize
check_placement -verbose
set moved {}
dict for {name place} $released_at {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] released cells moved, first [lindex $moved 0]"
}

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
puts "eco: [llength $rerouted] released nets routed again"

set nets_file [open [file join $::env(REPORTS_DIR) eco_cells.txt] w]
puts $nets_file "added [llength [lsort -unique [lmap i [$block getInsts] {expr {[dict exists $released [$i getName]] ? [continue] : [$i getName]}}]]]"
puts $nets_file "removed [llength $removed]"
puts $nets_file "removed cells: [join $removed { }]"
close $nets_file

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
save_stage 5_2_route

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
report_corners "5_2 eco route" $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
