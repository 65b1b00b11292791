set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "scan_swap: port scan_en is missing or unconnected"
}
set scan_enable_net [$scan_enable getNet]

# The scan inputs are tied low until the chains are stitched.
set tie_master_name TIELOx1_ASAP7_75t_R
set tie_pin L
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
    lassign $::env(TIELO_CELL_AND_PORT) tie_master_name tie_pin
}
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
    error "scan_swap: no master $tie_master_name"
}

# Each plain flip-flop gets the scan twin of its edge, size and Vt
# (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L). The reset synchronizer
# flip-flops (DFFASRHQN) have no twin and stay out of the chains.
set plain {}
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN(x[123])_(ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
        lappend plain [list [$inst getName] $inst SDF$edge${size}_$suffix]
    } elseif {[string match DFFASRHQN* $master_name]} {
        incr kept
    } elseif {[string match DFF* $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
}
if {[llength $plain] == 0} {
    error "scan_swap: no flip-flop to swap"
}

# One tie cell serves 64 scan inputs. The instances are in name order, so
# a group mostly stays within one unit and the tie cell lands near it.
set group_size 64
set swapped 0
set ties 0
foreach entry [lsort -index 0 $plain] {
    lassign $entry name inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name for $name"
    }

    if {$swapped % $group_size == 0} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
        set tie_net [odb::dbNet_create $block scan_tie_$ties]
        [$tie findITerm $tie_pin] connect $tie_net
        incr ties
    }

    # The masters differ in pins, so the instance is made again under its
    # own name, with the same nets on CLK, D and QN.
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to scan, $kept reset flip-flops kept, $ties tie cells"
