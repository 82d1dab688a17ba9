# Boundary registers next to their pins

# A register whose data input or output is wired straight to a functional
# port or to a partition pin, or that takes a memory's read data, is moved
# next to that pin and held there (FIRM) while global placement puts its
# logic around it. Left to the placer, the merge's input registers ended up
# 700 um from their lane and the timebase output register 1.5 mm from the
# east edge, where the clock tree's insertion would eat the output budget.
# Scan, test, clock and reset ports are left out, because the chains are
# stitched and the trees built later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc anchor_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    foreach term [$net getBTerms] {
        if {[regexp {^(scan_|test_mode|clk_|rst_)} [$term getName]]} continue
        return [$term getBBox]
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq [$iterm getInst] || ![$inst isBlock]} continue
        if {[info exists ::partition_master] && [string match $::partition_master [[$inst getMaster] getName]]} {
            return [$other getBBox]
        }
        if {[$other isOutputSignal]} {
            return [$other getBBox]
        }
    }
    return ""
}

# Nearest row inside the core, above or below the pin, that is clear of
# every hard blockage and macro
proc legal_spot {inst box} {
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - $width))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::row_height))}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
    for {set rows 0} {$rows < 400} {incr rows} {
        foreach row_y [list [expr {$y - $rows * $::row_height}] [expr {$y + $rows * $::row_height}]] {
            if {$row_y < [$::core yMin] || $row_y + $::row_height > [$::core yMax]} continue
            if {[is_free $x $row_y [expr {$x + $width}] [expr {$row_y + $::row_height}]]} {
                return [list $x $row_y]
            }
        }
    }
    return ""
}

proc is_free {x1 y1 x2 y2} {
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 0
        }
    }
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 0
        }
    }
    return 1
}

set macros [lmap inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set inst
}]

set held {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box ""
    foreach pin {D Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && $box eq ""} {
            set box [anchor_of $iterm]
        }
    }
    if {$box eq ""} continue
    set spot [legal_spot $inst $box]
    if {$spot eq ""} {
        error "boundary registers: no room near the pin of [$inst getName]"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "boundary registers: [llength $held] held next to their pins"
