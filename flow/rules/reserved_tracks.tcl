# Manufacturability rule: every fifth Metal5 track across the outline is kept
# for the chip's acquisition buses

# The blockage covers the width of a minimum wire on the track. The router
# keeps its own spacing to it, and the supply straps are placed between the
# reserved tracks with the wide-wire spacing of Metal5.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set pitch [expr {5 * [$layer getPitch]}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

set count 0
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $pitch} {
    set bottom [expr {max($y - $half_width, [$die yMin])}]
    set top [expr {min($y + $half_width, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
    incr count
}
puts "reserved tracks: $count Metal5 tracks blocked at [microns $pitch] um"
