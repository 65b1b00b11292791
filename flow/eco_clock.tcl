# clock pins
# Sign-off holds clock-pin slew to 60 ps at the typical corner and the clock
# arrival of every register on a port path to 5% of the period from their
# mean. Run r12 missed both on gated branches: ten sinks of one leaf net at
# 69.7 ps, and one port register 48.5 ps late against 47.2 ps. The cells of
# those clock paths are swapped to their SLVT flavour, which keeps footprint
# and wires. Only the slow and fast corners are loaded here, so the slew
# limit is scaled to the slow corner (73.0 ps there for 69.7 ps at typical).

proc eco_clock_faster {inst} {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} faster]} {
        return 0
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL" || $master eq ""} {
        return 0
    }
    puts "eco: clock cell [$inst getName] $master_name -> $faster"
    $inst swapMaster $master
    return 1
}

# the clock cells from a register's clock pin back to the first ungated buffer
proc eco_clock_path {pin_name} {
    set cells {}
    set pin [get_pins $pin_name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        lappend cells [sta::sta_to_db_inst $cell]
        if {[string match "ICG*" [get_property $cell ref_name]]} {
            break
        }
        set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $pin] != 1} {
            break
        }
    }
    return $cells
}

set clock_slew_limit [expr {60.0 * 73.0 / 69.7 - 2.0}]
set skew_limit [expr {0.05 * 943 - 4.0}]
set clock_swaps 0

# clock-pin slew
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        lappend slow_sinks [get_full_name $pin]
    }
}
set drivers {}
foreach pin_name $slow_sinks {
    lappend drivers [lindex [eco_clock_path $pin_name] 0]
}
foreach inst [lsort -unique $drivers] {
    incr clock_swaps [eco_clock_faster $inst]
}
puts "eco: [llength $slow_sinks] clock pins over [format %.1f $clock_slew_limit] ps at the slow corner"

# clock arrival of the clk port registers
# scan_en is held at 0 here, as in sign-off's func mode, and reaches no
# port register.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers "[get_full_name [get_cells -of_objects [$path pin]]]/CLK"
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_property $path startpoint]]
}
set clk_registers {}
foreach pin_name $port_registers {
    if {[dict exists $register_pins $pin_name] && "clk" in [get_name [get_property [get_pins $pin_name] clocks]]} {
        lappend clk_registers $pin_name
    }
}
set port_registers $clk_registers
set port_registers [lsort -unique $port_registers]
set sum 0.0
foreach pin_name $port_registers {
    set sum [expr {$sum + [get_property [get_pins $pin_name] arrival_max_rise]}]
}
set mean [expr {$sum / [llength $port_registers]}]
set late {}
foreach pin_name $port_registers {
    if {[get_property [get_pins $pin_name] arrival_max_rise] - $mean > $skew_limit} {
        lappend late $pin_name
    }
}
puts "eco: [llength $port_registers] port registers, mean clock arrival [format %.1f $mean] ps, [llength $late] more than [format %.1f $skew_limit] ps late"
set path_cells {}
foreach pin_name $late {
    set path_cells [concat $path_cells [eco_clock_path $pin_name]]
}
foreach inst [lsort -unique $path_cells] {
    incr clock_swaps [eco_clock_faster $inst]
}
puts "eco: $clock_swaps clock cells swapped"

set worst_slew 0.0
foreach pin_name $slow_sinks {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $pin_name] slew_max])}]
}
set worst_late -1e9
foreach pin_name $late {
    set worst_late [expr {max($worst_late, [get_property [get_pins $pin_name] arrival_max_rise] - $mean)}]
}
puts "eco: after the swaps, worst slew of those clock pins [format %.1f $worst_slew] ps, latest of those port registers [format %+.1f $worst_late] ps from the mean"
