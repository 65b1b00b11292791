source [file join [file dirname [info script]] floorplan.tcl]

proc expand_pin_names { words } {
  set names {}
  foreach word $words {
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $word
    }
  }
  return $names
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# spans
# Pins keep 2 um clear of the macro corners at either end of their span.
set margin 2.0
set span(band) [list [expr { $::floorplan(band_y0) + $margin }] [expr { $::floorplan(band_y1) - $margin }]]
set span(stem) [list [expr { $::floorplan(stem_x0) + $margin }] [expr { $::floorplan(stem_x1) - $margin }]]

# signal pins, unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  dict set unplaced [$bterm getName] 1
}

set order_file [file join [file dirname [info script]] pin_order.txt]
set stream [open $order_file]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set edge [lindex $line 0]
  set layer_name [lindex $line 1]
  lassign $span([lindex $line 2]) start end
  set names [expand_pin_names [lrange $line 3 end]]

  # pins sit across the tracks of their layer
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge in {west east} } {
    set tracks [$grid getGridY]
    set pin_size [list 0.32 [expr { [$layer getWidth] / $dbu }]]
  } else {
    set tracks [$grid getGridX]
    set pin_size [list [expr { [$layer getWidth] / $dbu }] 0.32]
  }
  set origin [expr { [lindex $tracks 0] / $dbu }]
  set pitch [expr { ([lindex $tracks 1] - [lindex $tracks 0]) / $dbu }]

  set count [llength $names]
  set spacing [expr { ($end - $start) / $count }]
  if { $spacing < 2 * $pitch } {
    error "$edge edge: $count pins need [expr { 2 * $pitch * $count }] um, span is [expr { $end - $start }] um"
  }

  set index 0
  foreach name $names {
    if { ![dict exists $unplaced $name] } {
      error "pin $name in $order_file is not a port or is listed twice"
    }
    dict unset unplaced $name
    set along [floorplan_snap [expr { $start + ($index + 0.5) * $spacing }] $pitch $origin]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $::floorplan(die_x1) $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::floorplan(die_y1)] }
      default { error "unknown edge $edge in $order_file" }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
  puts [format "pins %-5s %s %4d pins, %.3f um apart, %.2f to %.2f um" $edge $layer_name $count $spacing $start $end]
}
close $stream

if { [dict size $unplaced] > 0 } {
  error "ports missing from $order_file: [dict keys $unplaced]"
}
