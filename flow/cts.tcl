# Clock tree of either level, the early memory branch, and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(LEVEL) settings.tcl]
read_kit_corners
read_db $results/3_place.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
source [file join $flow_dir rules padding.tcl]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 4_cts.rpt]
file delete $report

# Port buffers
# Scan stitching lets an output register also feed the next scan input, and
# a scan input reach a flop directly, so such a port meets logic. Each port
# whose net holds any cell but a buffer gets a buffer of its own.
proc is_buffer_pin {iterm} {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $clock_ports} continue
    set logic [lmap iterm [$net getITerms] {
        if {[is_buffer_pin $iterm]} continue
        set iterm
    }]
    if {![llength $logic]} continue
    if {[$term getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$term getName]] \
            -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch $buffer
    incr port_buffers
}
detailed_placement
puts "port buffers: $port_buffers ports"

# Memory clock pins off the tree
# The SRAMs are clocked from their own short branch off the clock port, so
# that they see the edge about one tree depth before the registers around
# them. Left on the tree, they would be balanced with the registers and every
# data and mask pin would need hold buffers.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set iterm [$inst findITerm $memory_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] != 1} {
        error "cts: [$inst getName]/$memory_clock_pin is not on a clock port's net"
    }
    lappend memory_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
}

# Register tree
# The kit's fanout limit of 8 holds on clock nets too, so clusters and every
# buffer level stay within it.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 8 -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew -apply_ndr none

# Memory branch
# One buffer at the port drives a trunk to one buffer beside each macro's
# clock pin. The buffers go where the wire needs them, and the legalizer then
# finds them a site.
set branch_buffers {}
foreach port [lsort -unique [lmap item $memory_pins {lindex $item 1}]] {
    set term [$block findBTerm $port]
    set port_net [$term getNet]
    set port_box [$term getBBox]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${port}_memory_root]
    set trunk [odb::dbNet_create $block ${port}_memory_trunk]
    $trunk setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $trunk
    $root setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin]}]
    $root setPlacementStatus PLACED
    lappend branch_buffers $root

    set index 0
    foreach item $memory_pins {
        lassign $item iterm name
        if {$name ne $port} continue
        set pin_box [$iterm getBBox]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] ${port}_memory_leaf$index]
        set net [odb::dbNet_create $block ${port}_memory_clock$index]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm X] connect $net
        $iterm connect $net
        $leaf setLocation [expr {[$pin_box xMax] + [dbu $memory_buffer_offset]}] [$pin_box yMin]
        $leaf setPlacementStatus PLACED
        lappend branch_buffers $leaf
        incr index
    }
}

# Roots at the port
# The router tapers a double-width trunk down to minimum width inside the
# routing cell of a pin, so a port net that runs along the edge to roots
# placed apart stays narrow all the way. The roots of the register tree and
# of the memory branch stand in the rows next to the port instead, one above
# the other, each with its input pin over the port, and the legalizer moves
# the cells around them.
set port_roots {}
foreach term [$block getBTerms] {
    if {[$term getName] ni $clock_ports} continue
    set port_box [$term getBBox]
    set middle [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set core [$block getCoreArea]
    set row 0
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isBlock]} continue
        set master [$inst getMaster]
        set pin_box [[$iterm getMTerm] getBBox]
        set x [expr {$middle - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set height [$master getHeight]
        if {[$port_box yMin] > [$core yMax]} {
            set y [expr {[$core yMax] - ($row + 1) * $height}]
        } else {
            set y [expr {[$core yMin] + $row * $height}]
        }
        set site [[lindex [$block getRows] 0] getSite]
        set x [expr {[$core xMin] + round(double($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend port_roots $inst
        incr row
    }
}
global_connect
detailed_placement
foreach inst $port_roots {
    $inst setPlacementStatus PLACED
}
foreach inst $branch_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
puts "memory branch: [llength $memory_pins] macro clock pins on [llength $branch_buffers] buffers"

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory lead
# The branch is short, but the registers' own tree is as deep as the level
# needs: at the top it is balanced to the lanes' insertion delay, and the
# SRAMs saw the edge about 2 ns before their registers, which took that much
# from every path into the macros. Delay cells go in ahead of the branch's
# root until the lead at the slow corner is within the planned figure.
proc clock_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "memory lead: no clock arrival on [llength $pins] pins"
    }
    expr {$sum / $count}
}
set registers [lmap cell [all_registers -edge_triggered] {
    if {![string match sg13g2_* [get_property $cell ref_name]]} continue
    set cell
}]
set register_pins [get_pins -of_objects $registers -filter "is_clock"]
set macro_clock_pins [lmap item $memory_pins {
    get_pins [[[lindex $item 0] getInst] getName]/$memory_clock_pin
}]
set delays 0
while {[llength $macro_clock_pins]} {
    set lead [expr {[clock_arrival $register_pins] - [clock_arrival $macro_clock_pins]}]
    puts [format "memory lead: %.3f ns with %d delay cells" $lead $delays]
    if {$lead <= $memory_lead + $memory_lead_tolerance} break
    if {$delays == 8} {
        error "memory lead: still [format %.3f $lead] ns after $delays delay cells"
    }
    foreach root [lsearch -all -inline -glob [lmap inst $branch_buffers {$inst getName}] *_memory_root] {
        set buffer [$block findInst $root]
        unset_dont_touch [get_cells $root]
        set input [$buffer findITerm A]
        set port_net [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $memory_delay_cell] ${root}_delay$delays]
        set net [odb::dbNet_create $block ${root}_delayed$delays]
        $net setSigType CLOCK
        [$delay findITerm [lindex $memory_delay_pins 0]] connect $port_net
        $input disconnect
        [$delay findITerm [lindex $memory_delay_pins 1]] connect $net
        $input connect $net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        set_dont_touch [get_cells $root]
        lappend branch_buffers $delay
    }
    incr delays
    global_connect
    detailed_placement
    set_dont_touch [get_cells *_memory_root_delay*]
    estimate_parasitics -placement
}
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3
report_clock_skew -digits 3
foreach item $memory_pins {
    set pin [get_pins [[[lindex $item 0] getInst] getName]/$memory_clock_pin]
    foreach corner {slow fast} {
        report_arrival -scene $corner -digits 3 $pin
    }
}
report_corners "4_cts before repair" $report

# Repair
set cells_before [llength [$block getInsts]]
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
detailed_placement
check_placement -verbose
check_supplies {VDD VSS}

# Double-width rule on the trunks
source [file join $flow_dir rules clock_rule.tcl]

estimate_parasitics -placement
report_corners "4_cts after repair" $report
puts "4_cts: [expr {$cells_after_setup - $cells_before}] cells from design and setup repair, $hold_buffers from hold repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_clock_skew -digits 3 >> $report
save_stage 4_cts
