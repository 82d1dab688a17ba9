# A hand-off abstract read as a chip would read it, with the shapes of one
# layer reported: how many, and those near the die's bottom edge

read_lef $::env(TECH_LEF)
read_lef -library $::env(ABSTRACT)

set design $::env(DESIGN)
set layer $::env(LAYER)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL: $::env(ABSTRACT) holds no macro $design"
    exit 1
}

set plain 0
set ruled 0
set widths {}
set near {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} {
        continue
    }
    set rule [$box getDesignRuleWidth]
    if {$rule > 0} {
        incr ruled
        dict incr widths [ord::dbu_to_microns $rule]
    } else {
        incr plain
    }
    if {[$box yMin] < [ord::microns_to_dbu 2.5]} {
        lappend near [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] $rule]
    }
}
if {$plain + $ruled == 0} {
    puts "FAIL: $design has no $layer obstruction"
    exit 1
}

puts "$design: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
    $layer obstruction of $plain rectangles and $ruled of design rule width (width and count: $widths)"
foreach shape [lsort -real -index 0 $near] {
    lassign $shape low high rule
    puts "  $layer y $low to $high across the macro[expr {$rule > 0 ? " (design rule width [ord::dbu_to_microns $rule])" : ""}]"
}
