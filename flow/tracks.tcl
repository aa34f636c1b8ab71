source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

# M7 keeps two tracks in three. The third, at x = 0.144 + 0.192 k from the die
# origin, belongs to the top's KV distribution bus.
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
set pitch [expr {round(0.064 * $dbu)}]
set kept_pitch [expr {3 * $pitch}]
foreach offset {0.016 0.080} {
    set origin [expr {round($offset * $dbu)}]
    $grid addGridPatternX $origin [expr {([$die xMax] - $origin - 1) / $kept_pitch + 1}] $kept_pitch
}
set origin [expr {round(0.016 * $dbu)}]
$grid addGridPatternY $origin [expr {([$die yMax] - $origin - 1) / $pitch + 1}] $pitch

# One M7 obstruction along each reserved track, as wide as a wire on it, so
# that no wire or via pad of the tile comes nearer than the spacing rule. They
# are made after the power grid, whose stacks keep to the kept tracks, because
# next to them the grid tool drops every stack over the SRAMs.
proc obstruct_reserved_tracks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[ord::get_db_tech] findLayer M7]
    set die [$block getDieArea]
    set half_width [expr {round(0.016 * $dbu)}]
    set count 0
    for {set x [expr {round(0.144 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
            [expr {$x + $half_width}] [$die yMax]
        incr count
    }
    puts "tracks: $count reserved M7 tracks obstructed"
}
