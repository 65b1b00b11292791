tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# every row needs a tap
# The channel rows between paired banks are only 9 um long. The endcaps are
# tap cells too, so each of these rows must still have one.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set found 0
  if { [dict exists $taps [$box yMin]] } {
    foreach x [dict get $taps [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    incr untapped
  }
}
if { $untapped > 0 } {
  error "$untapped rows have no tap cell"
}
