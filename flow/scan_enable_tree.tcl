# The enable's buffers from placement are replaced by a tree of groups of
# equal count by location. Placement's fanout repair strings them into chains
# up to 58 buffers deep, 6.5 ns at SS against the 7 ns that shift leaves.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# groups inside the flow's fanout limit of 24
set enable_group 20
set enable_leaf_cell BUFx4_ASAP7_75t_L
set enable_trunk_cell BUFx8_ASAP7_75t_L

proc enable_buffers {net} {
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
            lappend names {*}[enable_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $names
}

proc enable_bisect {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set lower_parts [expr {$parts / 2}]
    set cut [expr {([llength $items] * $lower_parts + $parts / 2) / $parts}]
    concat [enable_bisect [lrange $sorted 0 [expr {$cut - 1}]] $lower_parts] \
        [enable_bisect [lrange $sorted $cut end] [expr {$parts - $lower_parts}]]
}

# old buffers
set enable_port [$block findBTerm scan_en]
set names [enable_buffers [$enable_port getNet]]
if {[llength $names] > 0} {
    remove_buffers {*}$names
}

# groups, from the loads up
set level 0
while {1} {
    set items {}
    foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend items [list $pin $x $y]
    }
    if {[llength $items] <= $enable_group} {
        break
    }
    set index 0
    foreach part [enable_bisect $items [expr {([llength $items] + $enable_group - 1) / $enable_group}]] {
        set xs [lmap item $part {lindex $item 1}]
        set ys [lmap item $part {lindex $item 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $part] / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $part] / $dbu}]
        insert_buffer -buffer_cell [expr {$level == 0 ? $enable_leaf_cell : $enable_trunk_cell}] \
            -net scan_en -load_pins [lmap item $part {lindex $item 0}] -location [list $x $y] \
            -buffer_name scan_en_tree_${level}_$index -net_name scan_en_tree_${level}_$index
        incr index
    }
    puts "scan_enable_tree: level $level, $index buffers"
    incr level
}

# port buffer
set port_box [$enable_port getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net scan_en \
    -location [list [expr {[$port_box xMin] / $dbu}] [expr {[$port_box yMin] / $dbu + 1.0}]] \
    -buffer_name scan_en_port_buffer
puts "scan_enable_tree: [llength $names] buffers removed, tree of $level levels and the port buffer"
