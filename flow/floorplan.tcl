proc floorplan_snap { value grid { origin 0.0 } { direction nearest } } {
  set steps [expr { ($value - $origin) / $grid }]
  switch $direction {
    up { set steps [expr { ceil($steps - 1e-6) }] }
    down { set steps [expr { floor($steps + 1e-6) }] }
    default { set steps [expr { round($steps) }] }
  }
  return [expr { $origin + $steps * $grid }]
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set ::floorplan(die_x1) [expr { [$die xMax] / $dbu }]
set ::floorplan(die_y1) [expr { [$die yMax] / $dbu }]
set ::floorplan(core_x0) [expr { [$core xMin] / $dbu }]
set ::floorplan(core_y0) [expr { [$core yMin] / $dbu }]
set ::floorplan(core_x1) [expr { [$core xMax] / $dbu }]
set ::floorplan(core_y1) [expr { [$core yMax] / $dbu }]

# grids
# 2.16 um is the least common multiple of the 0.27 um rows and the 0.048 um
# M4 pitch, so a macro on it has its pins on M4 tracks and its edges on rows.
set ::floorplan(grid_y) 2.16
set ::floorplan(site) 0.054

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set ::floorplan(bank_w) [expr { [$bank_master getWidth] / $dbu }]
set ::floorplan(bank_h) [expr { [$bank_master getHeight] / $dbu }]
set session_master [[ord::get_db] findMaster fakeram_32x46]
set ::floorplan(session_w) [expr { [$session_master getWidth] / $dbu }]
set ::floorplan(session_h) [expr { [$session_master getHeight] / $dbu }]

# pairs
# A pair is a mirrored and an unmirrored macro whose pin edges face each
# other across the channel.
set ::floorplan(channel) 10.0
set x0 $::floorplan(core_x0)
set x1 $::floorplan(core_x1)
set site $::floorplan(site)
set bank_w $::floorplan(bank_w)
set ::floorplan(west_even_x) $x0
set ::floorplan(west_odd_x) [floorplan_snap [expr { $x0 + $bank_w + $::floorplan(channel) }] $site $x0]
set ::floorplan(east_odd_x) [floorplan_snap [expr { $x1 - $bank_w }] $site $x0 down]
set ::floorplan(east_even_x) [floorplan_snap \
  [expr { $::floorplan(east_odd_x) - $::floorplan(channel) - $bank_w }] $site $x0]

# rows of pairs
# Stacked macros sit one grid step above the 42 um macro height (43.2 um),
# and the 1.2 um gap between them is left without rows.
set grid_y $::floorplan(grid_y)
set bank_h $::floorplan(bank_h)
set ::floorplan(row_pitch) [floorplan_snap $bank_h $grid_y 0 up]
set ::floorplan(south_outer_y) [floorplan_snap $::floorplan(core_y0) $grid_y 0 up]
set ::floorplan(south_inner_y) [expr { $::floorplan(south_outer_y) + $::floorplan(row_pitch) }]
set ::floorplan(north_outer_y) [floorplan_snap [expr { $::floorplan(core_y1) - $bank_h }] $grid_y 0 down]
set ::floorplan(north_inner_y) [expr { $::floorplan(north_outer_y) - $::floorplan(row_pitch) }]

# central band and stems
set ::floorplan(band_y0) [expr { $::floorplan(south_inner_y) + $bank_h }]
set ::floorplan(band_y1) $::floorplan(north_inner_y)
set ::floorplan(stem_x0) [expr { $::floorplan(west_odd_x) + $bank_w }]
set ::floorplan(stem_x1) $::floorplan(east_even_x)

# group tables and session table
# The two table pairs stand one above the other at the west end of the band,
# in line with the west bank channels.
set band_middle [expr { ($::floorplan(band_y0) + $::floorplan(band_y1)) / 2.0 }]
set stack_h [expr { $::floorplan(row_pitch) + $bank_h }]
set ::floorplan(group_low_y) [floorplan_snap [expr { $band_middle - $stack_h / 2.0 }] $grid_y]
set ::floorplan(group_high_y) [expr { $::floorplan(group_low_y) + $::floorplan(row_pitch) }]

# The session table backs onto the table column across a gap that the row
# halos close, and its pins face the ingress logic to the east.
set ::floorplan(session_x) [floorplan_snap [expr { $::floorplan(stem_x0) + 1.0 }] $site $x0 up]
set ::floorplan(session_y) [floorplan_snap [expr { $band_middle - $::floorplan(session_h) / 2.0 }] $grid_y]
