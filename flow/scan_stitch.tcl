set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
# A domain named here gets the one chain given, so that the constraints can
# name its ports: both SDCs budget scan_in[15] and scan_out[15] on cfg_clk.
set fixed_chains {cfg_clk 15}

# These flip-flops stay out of the chains. The reset synchronizer stages
# and the register port's request have an asynchronous clear and no scan
# twin. The first stage of a bit synchronizer must feed only its second
# stage.
set exclusions {
    {u_core_reset.stage1*} "reset synchronizer"
    {u_core_reset.allow*}  "reset synchronizer"
    {u_cfg_reset.stage1*}  "reset synchronizer"
    {u_cfg_reset.allow*}   "reset synchronizer"
    {u_reg_cfg.cfg_req*}   "cleared by the configuration reset synchronizer"
    {*_sync.stage1*}       "synchronizer first stage"
}

set chains_file scan_chains.txt
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} elseif {[info exists ::env(WORK_HOME)]} {
    set chains_file [file join $::env(WORK_HOME) scan_chains.txt]
}

set buffer_master_name BUFx2_ASAP7_75t_L

proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none {}]
}

# clock root and polarity, through clock gates, buffers and inverters
proc scan_clock_root {net} {
    global scan_root_cache
    set name [$net getName]
    if {[info exists scan_root_cache($name)]} {
        return $scan_root_cache($name)
    }
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
        set root [list $driver 0]
    } elseif {$kind eq "none"} {
        error "scan_stitch: clock net $name has no driver"
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set root [scan_clock_root [[$inst findITerm A] getNet]]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            lassign [scan_clock_root [[$inst findITerm A] getNet]] port inverted
            set root [list $port [expr {!$inverted}]]
        } else {
            error "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
        }
    }
    set scan_root_cache($name) $root
    return $root
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {inst x y} into parts of equal count, cutting across the
# longer side of the bounding box each time.
proc scan_bisect {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set lower_parts [expr {$parts / 2}]
    set cut [expr {([llength $items] * $lower_parts + $parts / 2) / $parts}]
    concat [scan_bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower_parts] \
        [scan_bisect [lrange $sorted $cut end] [expr {$parts - $lower_parts}]]
}

# Serpentine through an even number of columns, so that the chain starts
# and ends on the south side of its region. Column width follows from
# minimizing n*w/3 + W*H/w for n flops spread over W x H.
proc scan_serpentine {items west_to_east} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column_width [expr {sqrt(3.0 * $width * $height / $count)}]
    set columns [expr {2 * max(1, round($width / $column_width / 2.0))}]
    set columns [expr {min($columns, 2 * max(1, $count / 2))}]
    set by_x [lsort -integer -index 1 [expr {$west_to_east ? "-increasing" : "-decreasing"}] $items]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$count * $column / $columns}]
        set last [expr {$count * ($column + 1) / $columns - 1}]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer -index 2 $direction [lrange $by_x $first $last]]
    }
    return $order
}

proc scan_is_tie {net} {
    lassign [scan_driver $net] kind driver
    expr {$kind eq "cell" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# Follow a scan net through buffers and inverters to the scan inputs and
# scan outputs it reaches.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output $inversions]
            }
        } elseif {[string match INV* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

proc scan_bus_index {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} {
        error "scan_stitch: $name is not a bus bit"
    }
    return $index
}

# flip-flops and their clocks
set scan_flops {}
set plain_flops {}
set failures {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    if {[string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
        lappend plain_flops $inst
        continue
    }
    lassign [scan_clock_root [$clock_pin getNet]] port inverted
    set domain $port
    if {[string match SDFL* [$master getName]] ^ $inverted} {
        set domain $port/fall
    }
    dict set scan_flops $name [list $inst $domain]
}

# exclusions
set excluded {}
foreach {pattern reason} $exclusions {
    set matched 0
    foreach inst [concat $plain_flops [lmap {name entry} $scan_flops {lindex $entry 0}]] {
        set name [$inst getName]
        if {[string match $pattern [string map {\\ {}} $name]]} {
            dict set excluded $name $reason
            incr matched
        }
    }
    if {$matched == 0} {
        lappend failures "exclusion $pattern matches no flip-flop"
    }
}
foreach inst $plain_flops {
    if {![dict exists $excluded [$inst getName]]} {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]) has no scan input and is not excluded"
    }
}

# A flip-flop fed straight from another domain's flip-flop is a
# synchronizer stage that the exclusions missed.
dict for {name entry} $scan_flops {
    lassign $entry inst domain
    if {[dict exists $excluded $name]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        continue
    }
    lassign [scan_driver $data] kind driver
    if {$kind ne "cell"} {
        continue
    }
    set source [[$driver getInst] getName]
    if {[dict exists $scan_flops $source] && [lindex [dict get $scan_flops $source] 1] ne $domain} {
        lappend failures "$name takes data straight from $source in another clock domain"
    }
}

# chained flip-flops by domain
set domains {}
dict for {name entry} $scan_flops {
    if {![dict exists $excluded $name]} {
        lassign $entry inst domain
        lassign [scan_center $inst] x y
        dict lappend domains $domain [list $inst $x $y]
    }
}

# Already stitched when no chained flip-flop has its scan input on a tie.
set tied 0
set linked 0
dict for {domain items} $domains {
    foreach item $items {
        set net [[[lindex $item 0] findITerm SI] getNet]
        if {$net eq "NULL" || [scan_is_tie $net]} {
            incr tied
        } else {
            incr linked
        }
    }
}
if {$tied > 0 && $linked > 0} {
    error "scan_stitch: $linked scan inputs are linked and $tied are not, so the database is half stitched"
}

if {$tied > 0} {
    if {[llength $failures] > 0} {
        error "scan_stitch: [join $failures "\n  "]"
    }

    # Chains go to the domains one at a time, each to the domain whose
    # chains are longest, so the longest chain is as short as it can be.
    set allotted {}
    dict for {domain items} $domains {
        dict set allotted $domain 1
    }
    if {[dict size $allotted] > $chain_count} {
        error "scan_stitch: [dict size $allotted] clock domains for $chain_count chains"
    }
    dict for {domain index} $fixed_chains {
        if {![dict exists $domains $domain]} {
            error "scan_stitch: no flip-flop on $domain, which has chain $index"
        }
    }
    for {set spare [expr {$chain_count - [dict size $allotted]}]} {$spare > 0} {incr spare -1} {
        set worst {}
        set worst_length 0
        dict for {domain chains} $allotted {
            if {[dict exists $fixed_chains $domain]} {
                continue
            }
            set length [expr {([llength [dict get $domains $domain]] + $chains - 1) / $chains}]
            if {$length > $worst_length} {
                set worst $domain
                set worst_length $length
            }
        }
        dict incr allotted $worst
    }

    # regions of equal count
    set regions {}
    set fixed_regions {}
    dict for {domain chains} $allotted {
        foreach part [scan_bisect [dict get $domains $domain] $chains] {
            set xs [lmap item $part {lindex $item 1}]
            set region [list [expr {[tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]}] $part]
            if {[dict exists $fixed_chains $domain]} {
                dict set fixed_regions [dict get $fixed_chains $domain] $region
            } else {
                lappend regions $region
            }
        }
    }

    # Regions are matched to port pairs from west to east by the middle of
    # each pair, and the serpentine runs from the scan_in side to the
    # scan_out side.
    set pairs {}
    set fixed_pairs {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "scan_stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
        }
        lassign [$input getFirstPinLocation] found input_x
        lassign [$output getFirstPinLocation] found output_x
        set pair [list $index [expr {$input_x + $output_x}] [expr {$output_x >= $input_x}] $input $output]
        if {[dict exists $fixed_regions $index]} {
            dict set fixed_pairs $index $pair
        } else {
            lappend pairs $pair
        }
    }
    set pairs [lsort -integer -index 1 $pairs]
    set regions [lsort -integer -index 0 $regions]
    dict for {index pair} $fixed_pairs {
        lappend pairs $pair
        lappend regions [dict get $fixed_regions $index]
    }

    set buffer_master [$db findMaster $buffer_master_name]
    if {$buffer_master eq "NULL"} {
        error "scan_stitch: no master $buffer_master_name"
    }

    foreach pair $pairs region $regions {
        lassign $pair index middle west_to_east input output
        set order [scan_serpentine [lindex $region 1] $west_to_east]

        # scan_in through its port buffer to the first flip-flop, each QN
        # to the next SI. The buffer stands at the port.
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
        [$buffer findITerm A] connect [$input getNet]
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm Y] connect $previous
        lassign [$input getFirstPinLocation] found x y
        set core [$block getCoreArea]
        $buffer setLocation [expr {max($x, [$core xMin])}] [expr {max(min($y, [$core yMax]), [$core yMin])}]
        $buffer setPlacementStatus PLACED
        foreach item $order {
            set inst [lindex $item 0]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set output_pin [$inst findITerm QN]
            set previous [$output_pin getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
                $output_pin connect $previous
            }
        }

        # The last QN takes the place of the tie that holds scan_out low,
        # behind the port buffer where there is one.
        set port_net [$output getNet]
        lassign [scan_driver $port_net] kind driver
        if {$kind ne "cell"} {
            error "scan_stitch: scan_out\[$index\] has no driver"
        }
        set driver_inst [$driver getInst]
        if {[string match BUF* [[$driver_inst getMaster] getName]]} {
            set buffer_input [$driver_inst findITerm A]
            set tie_net [$buffer_input getNet]
            lassign [scan_driver $tie_net] kind driver
            if {$kind ne "cell" || ![scan_is_tie $tie_net]} {
                error "scan_stitch: the buffer of scan_out\[$index\] is not fed by a tie cell"
            }
            $buffer_input disconnect
            $buffer_input connect $previous
            odb::dbInst_destroy [$driver getInst]
            if {[llength [$tie_net getITerms]] == 0} {
                odb::dbNet_destroy $tie_net
            }
        } elseif {[string match TIE* [[$driver_inst getMaster] getName]]} {
            odb::dbInst_destroy $driver_inst
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
            lassign [[lindex $order end 0] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            error "scan_stitch: scan_out\[$index\] is driven by [$driver_inst getName]"
        }
    }

    # Tie cells left without a load go.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }

    # A written netlist may not give a net the name of an instance.
    foreach inst [$block getInsts] {
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm L] getNet]
            if {$net ne "NULL" && [$net getName] eq [$inst getName]} {
                $net rename "[$inst getName]_low"
            }
        }
    }
    puts "scan_stitch: $chain_count chains stitched, $removed tie cells removed"
}

# Trace every chain from its scan_in port, whether stitched here or earlier.
set chained {}
set table {}
for {set index 0} {$index < $chain_count} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    set inversions 0
    set members {}
    set chain_domain {}
    set length_um 0.0
    lassign [$input getFirstPinLocation] found last_x last_y
    set end {}
    while {1} {
        set loads [scan_loads $net $inversions]
        if {[llength $loads] != 1} {
            lappend failures "chain $index: [$net getName] reaches [llength $loads] scan inputs or outputs"
            break
        }
        lassign [lindex $loads 0] kind target inversions
        if {$kind eq "port"} {
            set end $target
            set bterm [$block findBTerm $target]
            lassign [$bterm getFirstPinLocation] found x y
            set length_um [expr {$length_um + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
            break
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            lappend failures "chain $index: $name is already in chain [dict get $chained $name]"
            break
        }
        if {[dict exists $excluded $name]} {
            lappend failures "chain $index: $name ([dict get $excluded $name]) is in a chain"
        }
        if {![dict exists $scan_flops $name]} {
            lappend failures "chain $index: $name has an unknown clock"
            break
        }
        set domain [lindex [dict get $scan_flops $name] 1]
        if {$chain_domain eq ""} {
            set chain_domain $domain
        } elseif {$domain ne $chain_domain} {
            lappend failures "chain $index: $name is clocked by $domain, the chain by $chain_domain"
        }
        dict set chained $name $index
        lassign [scan_center $target] x y
        set length_um [expr {$length_um + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set last_x $x
        set last_y $y
        # every scan flip-flop inverts from SI to QN
        incr inversions
        lappend members [list $name $inversions]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend failures "chain $index: $name has no QN net"
            break
        }
    }
    dict for {domain fixed} $fixed_chains {
        if {$fixed == $index && $chain_domain ne $domain} {
            lappend failures "chain $index is clocked by $chain_domain, and the constraints give it $domain"
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend failures "chain $index ends at [expr {$end eq {} ? {no port} : $end}]"
    }
    lappend table [list $index $chain_domain [llength $members] $inversions $length_um $members]
}

# coverage
dict for {name entry} $scan_flops {
    if {![dict exists $excluded $name] && ![dict exists $chained $name]} {
        lappend failures "$name is in no chain"
    }
}

# balance within each domain
set lengths {}
foreach row $table {
    dict lappend lengths [lindex $row 1] [lindex $row 2]
}
dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        lappend failures "chains on $domain differ in length: $counts"
    }
}

# chain table
set lines {}
lappend lines [format "%-5s %-12s %6s %10s %-8s %10s" chain clock flops inversions output wire_um]
foreach row $table {
    lassign $row index domain count inversions length_um members
    lappend lines [format "%-5d %-12s %6d %10d %-8s %10.1f" $index $domain $count $inversions \
        [expr {$inversions % 2 ? "inverted" : "true"}] $length_um]
}
lappend lines "" "[dict size $chained] flip-flops in chains, [dict size $excluded] excluded"
puts [join $lines "\n"]

set file [open $chains_file w]
puts $file [join $lines "\n"]
puts $file ""
dict for {name reason} $excluded {
    puts $file "excluded [string map {\\ {}} $name] $reason"
}
puts $file ""
foreach row $table {
    lassign $row index domain count inversions length_um members
    set position 0
    foreach member $members {
        lassign $member name inversions
        puts $file "flop $index [incr position] $inversions [string map {\\ {}} $name]"
    }
}
close $file
puts "scan_stitch: chain table in $chains_file"

if {[llength $failures] > 0} {
    error "scan_stitch: [llength $failures] faults\n  [join [lrange $failures 0 49] "\n  "]"
}
