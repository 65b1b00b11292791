# Before global placement the grid alone is checked, because the unplaced
# cells still stand at the core origin, off the rails.
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } {
    set placed 0
    break
  }
}
set mode [expr { $placed ? {} : {-floorplanning} }]
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net {*}$mode] } {
    error "supply net $net is not fully connected"
  }
}
