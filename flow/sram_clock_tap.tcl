# The SRAM clock pins are hung on the built register tree ahead of the
# registers, by 30 to 150 ps at the fast corner (early arrivals). The lead
# gives the SRAM inputs their 50 ps of hold without delay chains, and its
# upper bound keeps the E4 hold of the read data.
# Each SRAM gets one new clock buffer at its pin, fed from the nearest
# buffer of the ungated tree with the right arrival. The delay of the new
# buffer and its wire is guessed, then measured, and the tap moved.

namespace eval sram_tap {
    variable lead_min 30.0
    variable lead_max 150.0
    # The SRAM views are typical only, while the tree's delay about doubles
    # at the slow corner, and so does the lead. The E4 hold at the slow
    # corner then bounds it (r7: -121 ps at a fast lead of 126 ps), so the
    # aim is near the bottom of the window. On routed wires the lead came
    # out up to 20 ps below its estimate after the tree (r9: bank 11 at
    # 24.8 ps), so the aim is 62 ps and a tap is kept within 12 ps of it.
    variable aim 62.0
    variable tolerance 12.0
    variable buffer_master BUFx12_ASAP7_75t_L
}

proc sram_tap::arrival {pin_name} {
    set pin [get_pins $pin_name]
    set a [get_property $pin arrival_min_rise]
    if {$a eq "" || $a eq "INF" || $a eq "-INF"} {
        error "sram_tap: no clock arrival at $pin_name"
    }
    return $a
}

proc sram_tap::mean_register_arrival {} {
    set sum 0.0
    set n 0
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} { continue }
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
        incr n
    }
    if {$n < 1000} { error "sram_tap: only $n register clock pins on clk" }
    return [list [expr {$sum / $n}] $n]
}

# buffers of the register tree that no clock gate lies ahead of, from the
# third level down: a tap on the root or the level below it loads the whole
# tree (r18: two SRAMs on the root slowed every register by 45 ps)
proc sram_tap::ungated_tree_buffers {block} {
    set found {}
    set front [list [$block findNet clk]]
    set level 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                if {[$iterm isOutputSignal]} { continue }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match BUF* $master] && ![string match CLKBUF* $master]} { continue }
                set out [$inst findITerm Y]
                set onet [$out getNet]
                if {$onet eq "NULL"} { continue }
                if {$level >= 2} {
                    lappend found $inst
                }
                lappend next $onet
            }
        }
        set front $next
        incr level
    }
    return $found
}

proc sram_tap::run {} {
    variable lead_min
    variable lead_max
    variable aim
    variable tolerance
    variable buffer_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster $buffer_master]
    if {$master eq "NULL"} { error "sram_tap: no master $buffer_master" }

    lassign [mean_register_arrival] mean count
    set report [list [format "mean register clock arrival (fast, early) %.1f ps over %d pins" $mean $count]]

    set candidates {}
    foreach inst [ungated_tree_buffers $block] {
        set a [arrival "[$inst getName]/Y"]
        set box [$inst getBBox]
        lappend candidates [list $inst $a [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend report "[llength $candidates] buffers in the ungated register tree"
    if {![llength $candidates]} { error "sram_tap: no tree buffers found" }

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams $inst }
    }
    if {[llength $srams] != 21} { error "sram_tap: [llength $srams] SRAMs, expected 21" }

    # buffers first, taps in passes
    # about 0.4 ps a micron to start with
    set delay_guess 20.0
    set index 0
    foreach sram $srams {
        set iterm [$sram findITerm clk]
        if {[$iterm getNet] ne "NULL"} {
            error "sram_tap: [$sram getName] clock pin already connected"
        }
        set name "sram_clk_tap_$index"
        set buf [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "sram_clk_$index"]
        $net setSigType CLOCK
        [$buf findITerm Y] connect $net
        $iterm connect $net
        dict set taps $index [list $sram $buf $delay_guess 12.5 ""]
        incr index
    }
    # The delay from the tap's output to the SRAM pin is mostly wire, so a
    # candidate's delay is scaled from the measured one by its distance.
    # A tap's delay also follows the load and drive of the buffer that feeds
    # it, so the scaled guess can be far off (20 against 39 ps in one run),
    # and a tap then swung between two buffers. Each delay measured for an
    # SRAM and buffer is kept and used in place of the guess, and the tap
    # with the best measured lead is kept if the passes run out.
    set base_delay 15.0
    set measured [dict create]
    set best_seen [dict create]
    for {set pass 0} {$pass < 12} {incr pass} {
        set moved 0
        set arrivals [dict create]
        foreach c $candidates {
            dict set arrivals [[lindex $c 0] getName] [arrival "[[lindex $c 0] getName]/Y"]
        }
        dict for {index entry} $taps {
            lassign $entry sram buf delay dist_now tap_now
            set iterm [$sram findITerm clk]
            set box [$iterm getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pass > 0} {
                set sram_arrival [arrival "[$sram getName]/clk"]
                set lead [expr {$mean - $sram_arrival}]
                set delay [expr {$sram_arrival - [dict get $arrivals $tap_now]}]
                dict set measured $index $tap_now $delay
                if {![dict exists $best_seen $index] ||
                    abs($lead - $aim) < abs([lindex [dict get $best_seen $index] 1] - $aim)} {
                    dict set best_seen $index [list $tap_now $lead]
                }
                if {abs($lead - $aim) <= $tolerance} { continue }
            }
            set best ""
            set best_cost 1e30
            set nearest ""
            set nearest_cost 1e30
            foreach c $candidates {
                lassign $c inst a x y
                set a [dict get $arrivals [$inst getName]]
                set dist [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
                if {[dict exists $measured $index [$inst getName]]} {
                    set delay_c [dict get $measured $index [$inst getName]]
                } else {
                    set delay_c [expr {$base_delay + max($delay - $base_delay, 0.0) * max($dist, 5.0) / max($dist_now, 5.0)}]
                }
                set lead [expr {$mean - $a - $delay_c}]
                if {abs($lead - $aim) < $nearest_cost} {
                    set nearest_cost [expr {abs($lead - $aim)}]
                    set nearest [list $inst $a $dist $delay_c]
                }
                if {$lead < $lead_min + 10 || $lead > $aim + 25} { continue }
                set cost [expr {$dist + abs($lead - $aim)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $inst $a $dist $delay_c]
                }
            }
            # none inside the margins: the closest lead, left to the check
            if {$best eq ""} {
                set best $nearest
            }
            if {$best eq ""} {
                puts [join $report \n]
                error "sram_tap: no tree buffer near the aim for [$sram getName] (delay $delay)"
            }
            lassign $best tap a dist delay_c
            lappend report [format "pass %d %s: measured %.1f, tap %s at %.1f, %.0f um, expected %.1f" \
                $pass [$sram getName] $delay [$tap getName] $a $dist $delay_c]
            set in [$buf findITerm A]
            if {[$in getNet] ne "NULL"} { $in disconnect }
            $in connect [[$tap findITerm Y] getNet]
            $buf setLocation [expr {int($px)}] [expr {int($py)}]
            $buf setPlacementStatus PLACED
            dict set taps $index [list $sram $buf $delay_c $dist [$tap getName]]
            incr moved
        }
        lappend report "tap pass $pass: $moved taps set"
        if {!$moved} { break }
        estimate_parasitics -placement
    }

    # passes run out: each tap still outside goes back to its best measured buffer
    if {$moved} {
        set restored 0
        dict for {index entry} $taps {
            lassign $entry sram buf delay dist_now tap_now
            set lead [expr {$mean - [arrival "[$sram getName]/clk"]}]
            if {abs($lead - $aim) <= $tolerance || ![dict exists $best_seen $index]} { continue }
            lassign [dict get $best_seen $index] best_tap best_lead
            if {abs($best_lead - $aim) >= abs($lead - $aim)} { continue }
            set in [$buf findITerm A]
            $in disconnect
            $in connect [[[$block findInst $best_tap] findITerm Y] getNet]
            lappend report [format "restored %s: tap %s, measured lead %.1f" [$sram getName] $best_tap $best_lead]
            incr restored
        }
        lappend report "$restored taps restored to their best measured buffer"
        estimate_parasitics -placement
        lappend report {*}[settle $candidates $taps]
    }
    global_connect
    return [list $mean $report]
}

# Restored taps were measured beside other taps than the ones they end
# with (r18: bank 7 restored at a lead of 76 ps measured 30). Each tap that
# ends near the window's edges tries the nearest leaf buffers whose arrival
# fits, one at a time and measured in place, and keeps the best. Trunk
# buffers are left out, since a tap there slows every register below them
# and moves the mean that the leads count from (r18, first try: +45 ps).
proc sram_tap::settle {candidates taps} {
    variable aim
    variable lead_min
    variable lead_max
    set report {}
    dict for {index entry} $taps {
        lassign $entry sram buf
        lassign [mean_register_arrival] mean count
        set lead [expr {$mean - [arrival "[$sram getName]/clk"]}]
        if {$lead >= $lead_min + 8 && $lead <= $lead_max - 20} { continue }
        set in [$buf findITerm A]
        set best_net [$in getNet]
        set best_lead $lead
        set box [[$sram findITerm clk] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set delay 20.0
        foreach iterm [$best_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set delay [expr {$mean - $lead - [arrival "[[$iterm getInst] getName]/Y"]}]
            }
        }
        set tries {}
        foreach c $candidates {
            lassign $c inst a x y
            set dist [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
            if {$dist > 80.0} { continue }
            set leaf 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match CLKBUF* $master]} {
                    set leaf 1
                }
            }
            if {!$leaf} { continue }
            set a [arrival "[$inst getName]/Y"]
            lappend tries [list $inst [expr {abs($mean - $a - $delay - $aim) + 0.2 * $dist}]]
        }
        foreach try [lrange [lsort -real -index 1 $tries] 0 5] {
            set net [[[lindex $try 0] findITerm Y] getNet]
            $in disconnect
            $in connect $net
            estimate_parasitics -placement
            set lead [expr {$mean - [arrival "[$sram getName]/clk"]}]
            if {abs($lead - $aim) < abs($best_lead - $aim)} {
                set best_net $net
                set best_lead $lead
            }
        }
        $in disconnect
        $in connect $best_net
        estimate_parasitics -placement
        lappend report [format "settled %s: %s, measured lead %.1f" [$sram getName] [$best_net getName] \
            [expr {$mean - [arrival "[$sram getName]/clk"]}]]
    }
    return $report
}

proc sram_tap::check {mean} {
    variable lead_min
    variable lead_max
    set block [ord::get_db_block]
    set lines {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set a [arrival "[$inst getName]/clk"]
        set lead [expr {$mean - $a}]
        set ok [expr {$lead >= $lead_min && $lead <= $lead_max}]
        if {!$ok} { incr bad }
        lappend lines [format "%-40s arrival %6.1f lead %6.1f %s" [$inst getName] $a $lead \
            [expr {$ok ? "ok" : "OUTSIDE"}]]
    }
    return [list $bad $lines]
}
