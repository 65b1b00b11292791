# First step of the ECO stage (eco in flow/flow.mk), before extraction:
# a net that has the name of an instance is renamed. A SPEF names a net's
# inner nodes net:index and an instance's pins inst:pin, so a reader takes
# the inner nodes of such a net for pins of the instance, finds none, and
# drops them (run r19: STA-1652 on the SRAM clock feed nets that the clock
# tree stage's tap named after their buffers, which lost their wire
# parasitics in the ECO stage's timing). Renaming changes no wire.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new "${name}_net"
    if {[$block findNet $new] ne "NULL"} {
        error "eco_names: cannot rename $name, $new exists"
    }
    $net rename $new
    puts "eco_names: net $name -> $new"
    incr renamed
}
# none may be left
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        error "eco_names: net [$net getName] still has an instance's name"
    }
}
puts "eco_names: $renamed nets renamed"
if {$renamed > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
