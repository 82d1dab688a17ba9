# Memory supply pins joined to the grid without touching a reserved track

# The memories' supply pins are Metal4 stripes. Where a pin crosses or runs
# under a Metal5 strap of its net, Via4 cuts join them over the overlap. Where a pin runs
# east-west (a memory turned R90) it lies parallel to Metal5, so at each
# crossing with a TopMetal1 strap of its net we put a Metal5 pad in the free
# window between reserved tracks that overlaps the pin most, with Via4 below
# and TopVia1 above. A strap of the other net in that window is cut there. pdngen cannot keep its via landings off the reserved
# tracks, so this part is drawn here.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set via4 [$tech findVia Via4_s]
set top_via1 [$tech findVia TopVia1EWNS]
set window_pitch [expr {5 * [$metal5 getPitch]}]
set window_low [expr {[$metal5 getWidth] / 2 + [dbu 0.24]}]
set window_high [expr {$window_pitch - $window_low}]

proc grid_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# A master's rectangle in the design, for the orientations the floorplans use
proc placed_box {inst rect} {
    lassign $rect x1 y1 x2 y2
    set box [$inst getBBox]
    set bx [$box xMin]
    set by [$box yMin]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$bx + $x1}] [expr {$by + $y1}] [expr {$bx + $x2}] [expr {$by + $y2}]] }
        MX { return [list [expr {$bx + $x1}] [expr {$by + $height - $y2}] [expr {$bx + $x2}] [expr {$by + $height - $y1}]] }
        R90 { return [list [expr {$bx + $height - $y2}] [expr {$by + $x1}] [expr {$bx + $height - $y1}] [expr {$by + $x2}]] }
        default { error "memory supply: orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

proc is_empty {box} {
    lassign $box x1 y1 x2 y2
    expr {$x2 <= $x1 || $y2 <= $y1}
}

# Cuts of one tech via over a box, at a pitch, kept an inset from its edges
# The cuts go in as one block via with rows and columns. Separate single-cut
# vias, even at the same pitch, fail the minimum-cut rule (two cuts on Metal4
# and Metal5 wires 1.4 um wide or more).
proc via_array {swire via box pitch inset_x inset_y} {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 < 2 * $inset_x || $y2 - $y1 < 2 * $inset_y} {
        return 0
    }
    set columns [expr {($x2 - $x1 - 2 * $inset_x) / $pitch + 1}]
    set rows [expr {($y2 - $y1 - 2 * $inset_y) / $pitch + 1}]
    set block [$swire getBlock]
    set name [$via getName]_${rows}x${columns}
    set array [$block findVia $name]
    if {$array eq "NULL"} {
        foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} {
                set cut [$shape getTechLayer]
                set cut_x [$shape dx]
                set cut_y [$shape dy]
            }
        }
        set params [odb::dbViaParams]
        $params setCutLayer $cut
        $params setBottomLayer [$via getBottomLayer]
        $params setTopLayer [$via getTopLayer]
        $params setXCutSize $cut_x
        $params setYCutSize $cut_y
        $params setXCutSpacing [expr {$pitch - $cut_x}]
        $params setYCutSpacing [expr {$pitch - $cut_y}]
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq [$via getBottomLayer]} {
                $params setXBottomEnclosure [expr {([$shape dx] - $cut_x) / 2}]
                $params setYBottomEnclosure [expr {([$shape dy] - $cut_y) / 2}]
            } elseif {$layer eq [$via getTopLayer]} {
                $params setXTopEnclosure [expr {([$shape dx] - $cut_x) / 2}]
                $params setYTopEnclosure [expr {([$shape dy] - $cut_y) / 2}]
            }
        }
        set array [odb::dbVia_create $block $name]
        $array setViaParams $params
    }
    odb::dbSBox_create $swire $array [expr {$x1 + $inset_x + ($columns - 1) * $pitch / 2}] \
        [expr {$y1 + $inset_y + ($rows - 1) * $pitch / 2}] STRIPE
    return [expr {$rows * $columns}]
}

# Cut the other net's Metal5 straps where a pad needs their window. A piece
# that no longer crosses a TopMetal1 strap of its net is removed.
proc cut_straps {net window} {
    lassign $window x1 y1 x2 y2
    set gap [dbu 0.6]
    set tops [grid_boxes $net $::top_metal1]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $::metal5} continue
            if {[$shape yMax] <= $y1 || [$shape yMin] >= $y2 || [$shape xMax] <= $x1 || [$shape xMin] >= $x2} continue
            set pieces [list [list [$shape xMin] [$shape yMin] [expr {$x1 - $gap}] [$shape yMax]] \
                [list [expr {$x2 + $gap}] [$shape yMin] [$shape xMax] [$shape yMax]]]
            odb::dbSBox_destroy $shape
            foreach piece $pieces {
                if {[is_empty $piece]} continue
                set crosses 0
                foreach top $tops {
                    if {![is_empty [overlap $piece $top]]} {
                        set crosses 1
                    }
                }
                if {$crosses} {
                    odb::dbSBox_create $swire $::metal5 {*}$piece STRIPE
                }
            }
        }
    }
}

set pads 0
set cuts 0
set unjoined {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [string match sdt_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
        set straps [grid_boxes $net $metal5]
        set blocked [grid_boxes $other $metal5]
        set top_straps [grid_boxes $net $top_metal1]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $metal4} continue
                set pin [placed_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                lassign $pin px1 py1 px2 py2
                set joined 0

                # Metal5 straps crossing the pin
                foreach strap $straps {
                    set cross [overlap $pin $strap]
                    if {[is_empty $cross]} continue
                    incr cuts [via_array $swire $::via4 $cross [dbu 0.48] [dbu 0.2] [dbu 0.2]]
                    set joined 1
                }

                # Pads in free windows under TopMetal1 straps
                if {$px2 - $px1 > $py2 - $py1} {
                    foreach strap $top_straps {
                        set cross [overlap $pin $strap]
                        if {[is_empty $cross]} continue
                        lassign $cross x1 y1 x2 y2
                        set best {}
                        set best_height 0
                        for {set base [expr {($y1 / $window_pitch) * $window_pitch}]} {$base < $y2} {incr base $window_pitch} {
                            set window [list $x1 [expr {max($y1, $base + $window_low)}] $x2 [expr {min($y2, $base + $window_high)}]]
                            if {[is_empty $window]} continue
                            set height [expr {[lindex $window 3] - [lindex $window 1]}]
                            if {$height > $best_height} {
                                set best $window
                                set best_height $height
                            }
                        }
                        set own 0
                        foreach shape $straps {
                            if {$best ne "" && ![is_empty [overlap $best $shape]]} {
                                set own 1
                            }
                        }
                        if {$own} continue
                        if {$best_height >= [dbu 0.62]} {
                            cut_straps $other $best
                            set blocked [grid_boxes $other $metal5]
                        }
                        if {$best_height < [dbu 0.62]} continue
                        lassign $best x1 y1 x2 y2
                        odb::dbSBox_create $swire $metal5 $x1 $y1 $x2 $y2 STRIPE
                        incr cuts [via_array $swire $::via4 $best [dbu 0.48] [dbu 0.2] [dbu 0.2]]
                        set middle [list $x1 [expr {($y1 + $y2) / 2}] $x2 [expr {($y1 + $y2) / 2}]]
                        incr cuts [via_array $swire $::top_via1 $middle [dbu 0.84] [dbu 0.8] 0]
                        incr pads
                        set joined 1
                    }
                }
                if {!$joined} {
                    lappend unjoined "[$inst getName]/[[$iterm getMTerm] getName] at [microns $px1] [microns $py1]"
                }
            }
        }
    }
}
puts "memory supply: $pads pads, $cuts cuts"
if {[llength $unjoined]} {
    error "memory supply: [llength $unjoined] supply pin shapes not joined to the grid, first [lrange $unjoined 0 2]"
}
