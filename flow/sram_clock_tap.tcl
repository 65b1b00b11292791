# The SRAM clock pins are hung on the built register tree ahead of the
# registers, by 30 to 150 ps at the fast corner (early arrivals). The lead
# gives the SRAM inputs their 50 ps of hold without delay chains, and its
# upper bound keeps the E4 hold of the read data.
# Each SRAM gets one new clock buffer, fed from a near buffer of the
# ungated tree whose arrival fits. The delay of the new buffer and its wire
# is modelled, then measured, and the tap moved until the leads settle.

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
    # A tree buffer feeds a tap within this distance of its SRAM's clock
    # pin, directly within the shortest one, through a repeater beyond the
    # middle one, and feeds at most this many taps.
    variable max_dist 300.0
    variable direct_dist 30.0
    variable repeat_dist 120.0
    variable max_share 4
    # the feed's delay model: M5's resistance (kohm/um) and capacitance
    # (fF/um) from the platform's RC settings, the buffer's input pin (fF),
    # and a drive resistance (kohm) and delay (ps) of the buffer at the fast
    # corner read from a path through a tap (r18 trials)
    variable r_um 0.0193
    variable c_um 0.1716
    variable c_in 1.0
    variable r_drive 0.15
    variable t_buf 19.0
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

# buffers of the register tree that no clock gate lies ahead of, each with
# its level (0 for the root)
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
                lappend found [list $inst $level]
                lappend next $onet
            }
        }
        set front $next
        incr level
    }
    return $found
}

# Each SRAM's tap buffer stands at its clock pin, since the pin's 25 fF at
# the end of a long wire made a slow edge (r18 trials: 82 ps and a 206 ps
# slew over 108 um). A tree buffer within short reach feeds the tap
# directly. A farther one feeds it through a second buffer placed beside
# it, and over the longest distances a repeater halfway as well. The tree
# buffer then takes one input pin more and no wire: the register tree and
# its mean arrival barely move (3.5 ps in the r19 trial, with three taps on
# the root), and taps barely move each other. Taps fed over long wires straight from the tree loaded the
# tree buffers with up to 245 um of wire each, moved their arrivals by tens
# of picoseconds, and chased each other through twelve passes (r18).
#
# The delay from the feeding buffer's output to the SRAM pin is modelled
# from the wire's RC (M5) and the buffers' delays, and each SRAM's measured
# delay corrects the model for its later choices. Each pass measures every
# lead with the mean read again, and moves only the taps outside the
# tolerance.
proc sram_tap::model_delay {dist kind} {
    variable r_um
    variable c_um
    variable c_in
    variable r_drive
    variable t_buf
    # kind 0: direct, 1: one feed buffer, 2: a feed buffer and a repeater
    # halfway, which splits the wire
    set segments [expr {max($kind, 1)}]
    set l [expr {double($dist) / $segments}]
    # kohm/um * fF/um * um^2 = ps
    set wire [expr {$segments * ($r_um * $l * (0.5 * $c_um * $l + $c_in) + $r_drive * $c_um * $l)}]
    return [expr {$wire + ($kind + 1) * $t_buf}]
}

proc sram_tap::pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_tap::run {} {
    variable lead_min
    variable lead_max
    variable aim
    variable tolerance
    variable buffer_master
    variable max_dist
    variable direct_dist
    variable repeat_dist
    variable max_share
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster $buffer_master]
    if {$master eq "NULL"} { error "sram_tap: no master $buffer_master" }

    lassign [mean_register_arrival] mean count
    set report [list [format "mean register clock arrival (fast, early) %.1f ps over %d pins" $mean $count]]

    set candidates {}
    foreach found [ungated_tree_buffers $block] {
        lassign $found inst level
        lassign [pin_center [$inst findITerm Y]] x y
        lappend candidates [list $inst [arrival "[$inst getName]/Y"] $x $y $level]
    }
    lappend report "[llength $candidates] buffers in the ungated register tree"
    if {![llength $candidates]} { error "sram_tap: no tree buffers found" }

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams $inst }
    }
    if {[llength $srams] != 21} { error "sram_tap: [llength $srams] SRAMs, expected 21" }

    set taps [dict create]
    set index 0
    foreach sram $srams {
        set iterm [$sram findITerm clk]
        if {[$iterm getNet] ne "NULL"} {
            error "sram_tap: [$sram getName] clock pin already connected"
        }
        set buf [odb::dbInst_create $block $master "sram_clk_tap_$index"]
        set net [odb::dbNet_create $block "sram_clk_$index"]
        $net setSigType CLOCK
        [$buf findITerm Y] connect $net
        $iterm connect $net
        lassign [pin_center $iterm] px py
        $buf setLocation [expr {int($px)}] [expr {int($py)}]
        $buf setPlacementStatus PLACED
        # sram, tap, feeding tree buffer, kind of feed, distance, and the
        # corrections of the model for each kind
        dict set taps $index [list $sram $buf "" 0 0.0 {0.0 0.0 0.0}]
        incr index
    }

    # measured delay by SRAM, tree buffer and kind of feed, and the best
    # lead seen for each SRAM
    set measured [dict create]
    set best_seen [dict create]
    set uses [dict create]
    for {set pass 0} {$pass < 8} {incr pass} {
        if {$pass > 0} {
            lassign [mean_register_arrival] mean count
            set fresh {}
            foreach c $candidates {
                lset c 1 [arrival "[[lindex $c 0] getName]/Y"]
                lappend fresh $c
            }
            set candidates $fresh
        }
        set moved 0
        set worst 0.0
        dict for {index entry} $taps {
            lassign $entry sram buf feed chained dist_now corrections
            lassign [pin_center [$sram findITerm clk]] px py
            if {$pass > 0} {
                set sram_arrival [arrival "[$sram getName]/clk"]
                set lead [expr {$mean - $sram_arrival}]
                set delay [expr {$sram_arrival - [arrival "[$feed getName]/Y"]}]
                dict set measured $index "[$feed getName] $chained" $delay
                lset corrections $chained [expr {$delay - [model_delay $dist_now $chained]}]
                dict set taps $index [list $sram $buf $feed $chained $dist_now $corrections]
                if {![dict exists $best_seen $index] ||
                    abs($lead - $aim) < abs([lindex [dict get $best_seen $index] 2] - $aim)} {
                    dict set best_seen $index [list $feed $chained $lead]
                }
                set worst [expr {max($worst, abs($lead - $aim))}]
                if {abs($lead - $aim) <= $tolerance} { continue }
            }
            set best ""
            set best_cost 1e30
            foreach c $candidates {
                lassign $c inst a x y level
                set dist [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
                if {$dist > $max_dist} { continue }
                set name [$inst getName]
                if {$inst ne $feed && [dict exists $uses $name] && [dict get $uses $name] >= $max_share} {
                    continue
                }
                foreach kind {0 1 2} {
                    # a direct feed's wire loads the tree buffer: not on the
                    # tree's first two levels, whose load every register sees
                    # (r18: two taps on the root slowed them by 45 ps)
                    if {!$kind && ($dist > $direct_dist || $level < 2)} { continue }
                    if {$kind == 2 && $dist < $repeat_dist} { continue }
                    if {[dict exists $measured $index "$name $kind"]} {
                        set delay_c [dict get $measured $index "$name $kind"]
                    } else {
                        set delay_c [expr {[model_delay $dist $kind] + [lindex $corrections $kind]}]
                    }
                    set lead [expr {$mean - $a - $delay_c}]
                    # a micron of wire counts as much as 0.1 ps off the aim,
                    # each added buffer as 2 ps, and a picosecond below the aim
                    # twice one above it, since routed leads came out below
                    # their estimates
                    set off [expr {$lead < $aim ? 2.0 * ($aim - $lead) : $lead - $aim}]
                    set cost [expr {$off + 0.1 * $dist + 2.0 * $kind}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $inst $kind $a $dist $delay_c]
                    }
                }
            }
            if {$best eq ""} {
                puts [join $report \n]
                error "sram_tap: no tree buffer within $max_dist um of [$sram getName]"
            }
            lassign $best tap kind a dist delay_c
            if {$tap eq $feed && $kind == $chained} { continue }
            lappend report [format "pass %d %s: %s from %s at %.1f, %.0f um, expected delay %.1f, lead %.1f" \
                $pass [$sram getName] [lindex {direct chained repeated} $kind] [$tap getName] $a $dist \
                $delay_c [expr {$mean - $a - $delay_c}]]
            feed_tap $index $buf $tap $kind
            if {$feed ne ""} { dict incr uses [$feed getName] -1 }
            dict incr uses [$tap getName]
            dict set taps $index [list $sram $buf $tap $kind $dist $corrections]
            incr moved
        }
        lappend report [format "tap pass %d: %d taps moved, worst distance from the aim %.1f ps" $pass $moved $worst]
        if {!$moved} { break }
        estimate_parasitics -placement
    }

    # passes run out: each tap still outside the tolerance goes back to the
    # feed that gave it its best measured lead
    if {$moved} {
        set restored 0
        lassign [mean_register_arrival] mean count
        dict for {index entry} $taps {
            lassign $entry sram buf feed
            set lead [expr {$mean - [arrival "[$sram getName]/clk"]}]
            if {abs($lead - $aim) <= $tolerance} { continue }
            lassign [dict get $best_seen $index] best_feed best_kind best_lead
            if {abs($best_lead - $aim) >= abs($lead - $aim)} { continue }
            feed_tap $index $buf $best_feed $best_kind
            lappend report [format "restored %s: from %s, measured lead %.1f" [$sram getName] \
                [$best_feed getName] $best_lead]
            incr restored
        }
        lappend report "$restored taps restored to their best measured feed"
        estimate_parasitics -placement
    }
    global_connect
    return [list $mean $report]
}

# The tap's input on the tree buffer's output net (kind 0), on a second
# buffer beside the tree buffer (kind 1), or on a repeater halfway that
# the second buffer drives (kind 2); the added buffers are created or
# removed as needed.
proc sram_tap::feed_tap {index buf tree kind} {
    set block [ord::get_db_block]
    set in [$buf findITerm A]
    if {[$in getNet] ne "NULL"} { $in disconnect }
    foreach name [list sram_clk_feed_$index sram_clk_rep_$index] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy [$block findNet $name]
        }
    }
    set source [[$tree findITerm Y] getNet]
    if {$kind == 0} {
        $in connect $source
        return
    }
    set box [$tree getBBox]
    set feed [added_buffer sram_clk_feed_$index $source [$box xMax] [$box yMin]]
    if {$kind == 2} {
        lassign [pin_center [$buf findITerm A]] bx by
        set feed [added_buffer sram_clk_rep_$index $feed \
            [expr {int(([$box xMax] + $bx) / 2)}] [expr {int(([$box yMin] + $by) / 2)}]]
    }
    $in connect $feed
}

# a clock buffer on net 'from' at (x, y), driving a new net of its own name
proc sram_tap::added_buffer {name from x y} {
    variable buffer_master
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $from
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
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
