proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# The constraints drive every input, clock ports included, with a buffer
# whose delay OpenSTA puts on the port's own net. Each figure is therefore
# taken from the first load of that net, and the buffer's delay is left to
# the top level, which has its own driver there.
proc entry_arrival {pin rise_fall side {clock ""}} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator $rise_fall $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {$clock ne "" && ![regexp "\\m$clock \\^ \\(clock" [$path tag]]} continue
        set time [$path arrival]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    if {$found eq ""} {
        error "port figures: no $side arrival at [get_full_name $pin]"
    }
    return $found
}

# clock latency of a path's register from the first load of the clock port
proc register_latency {clock_path clock side} {
    set pins [$clock_path pins]
    if {[llength $pins] < 2} {
        error "port figures: the $clock path to [get_full_name [lindex $pins 0]] has no clock tree"
    }
    set entry [entry_arrival [lindex $pins end-1] rise $side $clock]
    set edge [[sta::find_clock $clock] time rise]
    return [expr {[$clock_path arrival] - $edge - $entry}]
}

# {clock check rise_fall value slack endpoint}, one for each register check
# that the input reaches
proc input_figures {port} {
    set name [get_full_name $port]
    set figures {}
    foreach rise_fall {rise fall} {
        foreach {check side clock_side} {setup max min hold min max} {
            set ends [find_timing_paths -${rise_fall}_from $port -path_delay $side -group_path_count 1]
            foreach end $ends {
                if {![$end is_check] || [$end check_role] ne $check} continue
                set clock [get_name [get_property $end endpoint_clock]]
                set points [get_property $end points]
                set entry ""
                foreach point $points {
                    if {[get_full_name [get_property $point pin]] ne $name} {
                        set entry [get_property $point arrival]
                        break
                    }
                }
                set inside [expr {[sta::time_sta_ui [[$end path] arrival]] - $entry}]
                set latency [sta::time_sta_ui [register_latency [$end target_clk_path] $clock $clock_side]]
                set margin [sta::time_sta_ui [$end margin]]
                if {$check eq "setup"} {
                    set value [expr {$inside - $latency + $margin}]
                } else {
                    set value [expr {$latency - $inside + $margin}]
                }
                lappend figures [list $clock $check $rise_fall [format %.3f $value] \
                    [ps [$end slack]] [get_full_name [$end pin]]]
            }
        }
    }
    return $figures
}

# {clock rise_fall delay slack startpoint}, the late delay with side max and
# the early one with min
proc output_figures {port side} {
    set figures {}
    foreach rise_fall {rise fall} {
        set ends [find_timing_paths -${rise_fall}_to $port -path_delay $side -group_path_count 1]
        foreach end $ends {
            if {![$end is_output_delay]} continue
            set clock [get_name [get_property $end startpoint_clock]]
            set path [$end path]
            set start [$path start_path]
            set pins [$start pins]
            set entry [entry_arrival [lindex $pins end-1] rise $side $clock]
            set edge [[sta::find_clock $clock] time rise]
            set delay [expr {[$path arrival] - $edge - $entry}]
            lappend figures [list $clock $rise_fall [ps $delay] [ps [$end slack]] \
                [get_full_name [$start pin]]]
        }
    }
    return $figures
}

# {group {earliest mean latest count}} over the clock pins of registers and,
# apart, of the SRAMs, from the first load of each clock port
proc insertion_delays {} {
    set macros [::clock_arrival::macros]
    set entries {}
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set group [expr {[[[$pin instance] cell] name] in $macros ? "srams" : "registers"}]
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {\m(\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                set entry [lindex [$path pins] end-1]
                set key [list [get_full_name $entry] $side]
                if {![dict exists $entries $key]} {
                    dict set entries $key [entry_arrival $entry rise $side $clock]
                }
                dict lappend found "$clock $group" $side [expr {[$path arrival] - [dict get $entries $key]}]
            }
            $paths finish
        }
    }
    set delays {}
    dict for {group values} $found {
        set early {}
        set late {}
        foreach {side time} $values {
            if {$side eq "min"} {
                lappend early $time
            } else {
                lappend late $time
            }
        }
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / ([llength $early] + [llength $late])}]
        dict set delays $group [list [ps [tcl::mathfunc::min {*}$early]] [ps $mean] \
            [ps [tcl::mathfunc::max {*}$late]] [llength $early]]
    }
    return $delays
}
