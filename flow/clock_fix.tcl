# Clock tree corrections after the tree is built and before the SRAM tap
# and timing repair (sourced by flow/cts_tap.tcl, parasitics estimated at
# placement, slow and fast corners loaded).
#
# Sign-off holds clock-pin slew to 60 ps at the typical corner, and the clock
# arrival of every register on a port path to 5% of the period from their
# mean, at every corner. Run r12 missed both on gated branches, and both
# misses were already the worst figures on this stage's estimates:
# - ten sinks of one leaf net behind g_expander[2]'s u_place gate, 11 sinks
#   spread over 50 um of M3, at 69.7 ps (typical, routed); estimated here at
#   63.2 ps (slow). An SLVT driver gave only 2 ps: the wire sets the slew.
# - one port register behind a clock gate and two buffers, 48.5 ps after the
#   mean (routed) against 47.2 ps; estimated here at 62.3 ps after the mean
#   of the port registers found below.
# So a leaf net whose sinks' estimated slew is over split_slew is split in
# two along its longer side, each half behind a new tree buffer at its
# centre; and the clock cells from a port register's pin back to its clock
# gate (or up to eight cells) are swapped to the SLVT flavour of the same
# footprint when the register is more than skew_aim after the mean. Early
# registers are only reported: in r12 the earliest was -40 ps here and
# within the limit at sign-off, and a slower flavour on their branches (a
# bank's read-data registers among them) cost 101 ps of hold before repair
# in a trial on r12's tree. The limits after routing are larger
# than the aims here by the gap seen in r12 between the two figures.

namespace eval clock_fix {
    variable split_slew 50.0
    variable skew_aim 30.0
    variable buffer_master BUFx12_ASAP7_75t_L
    variable split_count 0
}

# register clock pins (SRAMs aside)
proc clock_fix::register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
        lappend pins $pin
    }
    if {[llength $pins] < 1000} {
        error "clock_fix: only [llength $pins] register clock pins"
    }
    return $pins
}

proc clock_fix::worst_slews {count} {
    set rows {}
    foreach pin [register_clock_pins] {
        lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        puts "clock_fix: slew [format %.1f [lindex $row 0]] ps [lindex $row 1]"
    }
    return [lindex $rows 0 0]
}

# Split one leaf net (an STA net): its sink pins sorted along the longer
# side of their box, each half behind a new buffer at the half's centre.
proc clock_fix::split_net {net} {
    variable buffer_master
    variable split_count
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { error "clock_fix: no position for [get_full_name $pin]" }
        lappend sinks [list $x $y $pin]
    }
    set name [get_full_name $net]
    if {[llength $sinks] < 4} {
        puts "clock_fix: $name has [llength $sinks] sinks, not split"
        return 0
    }
    set xs {}; set ys {}
    foreach s $sinks { lappend xs [lindex $s 0]; lappend ys [lindex $s 1] }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$height > $width ? 1 : 0}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    puts "clock_fix: split $name, [llength $sinks] sinks over [format %.1f [expr {$width / 1000.0}]] x [format %.1f [expr {$height / 1000.0}]] um"
    foreach group $groups {
        set sx 0; set sy 0
        set pins {}
        foreach s $group {
            set sx [expr {$sx + [lindex $s 0]}]
            set sy [expr {$sy + [lindex $s 1]}]
            lappend pins [lindex $s 2]
        }
        set n [llength $group]
        set location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
        incr split_count
        insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
            -buffer_name clock_fix_split_$split_count -net_name clock_fix_split_net_$split_count
    }
    return 1
}

proc clock_fix::split_slow_leaves {} {
    variable split_slew
    set nets {}
    foreach pin [register_clock_pins] {
        if {[get_property $pin slew_max] > $split_slew} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
    set split 0
    foreach name [lsort -unique $nets] {
        incr split [split_net [get_nets $name]]
    }
    return $split
}

# registers of clk on port paths: endpoints of paths from the inputs
# (scan_en aside, held at 0 in func mode) and startpoints of paths to the
# outputs
proc clock_fix::port_registers {} {
    set register_pins [dict create]
    foreach pin [register_clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
    }
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [$path pin]]
        if {$cell ne ""} { lappend found "[get_full_name $cell]/CLK" }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
        lappend found [get_full_name [get_property $path startpoint]]
    }
    set registers {}
    foreach name [lsort -unique $found] {
        if {![dict exists $register_pins $name]} { continue }
        if {"clk" ni [get_name [get_property [get_pins $name] clocks]]} { continue }
        lappend registers $name
    }
    if {[llength $registers] < 100} {
        error "clock_fix: only [llength $registers] port registers found"
    }
    return $registers
}

proc clock_fix::arrival {name} {
    set a [get_property [get_pins $name] arrival_max_rise]
    if {$a eq "" || $a eq "INF" || $a eq "-INF"} {
        error "clock_fix: no clock arrival at $name"
    }
    return $a
}

proc clock_fix::port_spread {registers} {
    set sum 0.0
    foreach name $registers { set sum [expr {$sum + [arrival $name]}] }
    set mean [expr {$sum / [llength $registers]}]
    set rows {}
    foreach name $registers {
        lappend rows [list [expr {[arrival $name] - $mean}] $name]
    }
    set rows [lsort -real -index 0 $rows]
    return [list $mean $rows]
}

# odb instances from a register's clock pin back to its clock gate, or up
# to eight cells
proc clock_fix::clock_path {name} {
    set cells {}
    set pin [get_pins $name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} { break }
        set cell [get_cells -of_objects $driver]
        lappend cells [sta::sta_to_db_inst $cell]
        if {[string match "ICG*" [get_property $cell ref_name]]} { break }
        set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $pin] != 1} { break }
    }
    return $cells
}

# the same cell in another threshold flavour; 0 when it has none
proc clock_fix::swap {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base old]} { return 0 }
    if {$old eq $flavour} { return 0 }
    set master [[ord::get_db] findMaster $base$flavour]
    if {$master eq "NULL" || $master eq ""} { return 0 }
    puts "clock_fix: [$inst getName] $name -> $base$flavour"
    $inst swapMaster $master
    return 1
}

proc clock_fix::balance_port_registers {} {
    variable skew_aim
    set registers [port_registers]
    lassign [port_spread $registers] mean rows
    puts "clock_fix: [llength $registers] port registers of clk, mean arrival [format %.1f $mean] ps (slow), spread [format %.1f [lindex $rows 0 0]] to [format %+.1f [lindex $rows end 0]] ps"
    set faster {}
    foreach row $rows {
        lassign $row offset name
        if {$offset > $skew_aim} {
            set faster [concat $faster [clock_path $name]]
        }
    }
    set swaps 0
    foreach inst [lsort -unique $faster] { incr swaps [swap $inst SL] }
    return $swaps
}

proc clock_fix::run {} {
    variable split_slew
    variable skew_aim
    puts "clock_fix: before, worst register clock-pin slews (slow):"
    worst_slews 5
    set split [split_slow_leaves]
    estimate_parasitics -placement
    puts "clock_fix: $split leaf nets split (sinks over $split_slew ps); after:"
    set worst [worst_slews 5]

    set swaps [balance_port_registers]
    estimate_parasitics -placement
    lassign [port_spread [port_registers]] mean rows
    puts "clock_fix: $swaps clock cells swapped; port registers now [format %.1f [lindex $rows 0 0]] to [format %+.1f [lindex $rows end 0]] ps from the mean (aim $skew_aim)"
    foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
        puts "clock_fix:   [format %+.1f [lindex $row 0]] [lindex $row 1]"
    }
    if {$worst > $split_slew + 10.0} {
        error "clock_fix: a clock pin still at [format %.1f $worst] ps after the split"
    }
}
