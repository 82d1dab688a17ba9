# Manufacturability rule: clock nets from the root to the last buffer level
# run on Metal4 and Metal5 at twice the minimum width and spacing

# Sourced after clock_tree_synthesis. A net counts as a trunk when any of its
# loads is a buffer, inverter or clock gate of the tree, so a net that also
# reaches a few registers follows the rule too. Leaf nets, whose loads are
# all registers or macros, keep the ordinary rule and reach the flops on the
# lower layers.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set rule_layers {Metal4 Metal5}
set widths {}
set spacings {}
foreach name $rule_layers {
    set layer [$tech findLayer $name]
    lappend widths $name [microns [expr {2 * [$layer getWidth]}]]
    lappend spacings $name [microns [expr {2 * [$layer getSpacing]}]]
}

# The rule is kept in the database, so a later stage only assigns it again
if {[$block findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width $widths -spacing $spacings
}

# Walk each clock from its port through buffers, inverters and clock gates
set trunks {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
        }
    }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 0
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || [$inst isBlock]} continue
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
            || [get_property $cell is_clock_gate]} {
            set trunk 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    if {$trunk} {
        lappend trunks [$net getName]
    }
    lappend queue {*}$next
}
if {![llength $trunks]} {
    error "clock rule: no clock trunk found, so the tree is missing"
}
foreach name $trunks {
    assign_ndr -ndr clock_double -net $name
}
set_net_routing -layers [join $rule_layers -] [get_nets $trunks]
set_routing_layers -clock [join $rule_layers -]
puts "clock rule: [llength $trunks] trunk nets on [join $rule_layers {, }] at double width and spacing"
