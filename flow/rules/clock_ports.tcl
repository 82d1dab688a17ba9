# Manufacturability rule: the clock ports at twice the minimum width
#
# The clock trunk starts at the port's pin. With a pin of minimum width the
# router tapers the trunk's double-width rule down to it and may keep the
# taper over the whole run to the root buffers, so the pins are widened to
# the rule's width about their centre line.
set block [ord::get_db_block]
set widened 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term eq "NULL"} continue
        foreach pin [$term getBPins] {
            set boxes {}
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set status [$pin getPlacementStatus]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $term]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                set width [expr {2 * [$layer getWidth]}]
                if {[$layer getDirection] eq "VERTICAL"} {
                    set middle [expr {($x0 + $x1) / 2}]
                    set x0 [expr {$middle - $width / 2}]
                    set x1 [expr {$middle + $width / 2}]
                } else {
                    set middle [expr {($y0 + $y1) / 2}]
                    set y0 [expr {$middle - $width / 2}]
                    set y1 [expr {$middle + $width / 2}]
                }
                odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
            }
            $pin setPlacementStatus $status
            incr widened
        }
    }
}
puts "clock ports: $widened pins at twice the minimum width"
