source [file join [file dirname [info script]] floorplan.tcl]

proc place_fixed_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-3s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]

  # node banks
  # Quadrants 0 and 1 form the north cluster, 0 and 2 the west column. Banks
  # 4Q+0 and 4Q+1 make the pair nearer the band, and every even bank is the
  # mirrored one on the west side of its channel.
  if { [regexp {^g_bank\[(\d+)\]\.u_bank\.u_sram\.u_macro$} $name -> bank] } {
    set quadrant [expr { $bank / 4 }]
    set side [expr { $quadrant % 2 == 0 ? "west" : "east" }]
    set parity [expr { $bank % 2 == 0 ? "even" : "odd" }]
    set row [expr { $quadrant < 2 ? "north" : "south" }]
    append row [expr { $bank % 4 < 2 ? "_inner" : "_outer" }]
    set x $::floorplan(${side}_${parity}_x)
    set y $::floorplan(${row}_y)
    place_fixed_macro $inst $x $y [expr { $parity == "even" ? "MY" : "R0" }]
    incr placed
    continue
  }

  # group tables
  if { [regexp {^u_ingress\.g_group\[(\d+)\]\.u_sram\.u_macro$} $name -> table] } {
    set parity [expr { $table % 2 == 0 ? "even" : "odd" }]
    set y $::floorplan([expr { $table < 2 ? "group_high_y" : "group_low_y" }])
    place_fixed_macro $inst $::floorplan(west_${parity}_x) $y [expr { $parity == "even" ? "MY" : "R0" }]
    incr placed
    continue
  }

  # session table
  if { $name == "u_ingress.u_session.u_macro" } {
    place_fixed_macro $inst $::floorplan(session_x) $::floorplan(session_y) MY
    incr placed
    continue
  }

  error "macro $name has no place in the floorplan"
}

if { $placed != 21 } {
  error "placed $placed macros, expected 21"
}
