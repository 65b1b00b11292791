# The top level routes over the block on every third M7 track, counted from
# the first track at the die origin. Each of those tracks gets an obstruction
# over the die height, half a wire wide and centred on the track. A wire on
# the track would overlap it, so the router keeps off, and a neighbouring
# track stays 0.040 um away, above the 0.032 um spacing. A full wire width
# would make pdngen bloat it by the end-of-line rule and drop every M7 strap.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set half_width [expr { [$layer getWidth] / 4 }]

set reserved 0
set tracks [[$block findTrackGrid $layer] getGridX]
for { set index 0 } { $index < [llength $tracks] } { incr index 3 } {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer \
    [expr { $x - $half_width }] [$die yMin] [expr { $x + $half_width }] [$die yMax]
  incr reserved
}
puts "m7 reserve: $reserved of [llength $tracks] tracks kept free for the top level"
