lassign $argv tolerance load
set runs [lrange $argv 2 end]
set failures 0

# {pin related type table} -> {axis values}
proc read_model {path} {
    set file [open $path]
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set axis {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> pin]} {
        } elseif {[regexp {^\s+related_pin : "?([^";]+)"?;} $line -> related]} {
        } elseif {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s+(\w+)\((\w+)\) \{} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s+index_1\("([^"]+)"\);} $line -> numbers]} {
            set axis [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s+values\("([^"]+)"\);} $line -> numbers]} {
            dict set arcs [list $pin $related $type $table] [list $axis [split [string map {" " ""} $numbers] ,]]
        }
    }
    close $file
    return $arcs
}

proc at_load {axis values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $axis] - 1}]
    for {set index 0} {$index < $last - 1 && [lindex $axis $index+1] < $load} {incr index} {}
    lassign [lrange $axis $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The worst of the rise and fall arcs, as the port figure is the worst of
# both transitions: the latest setup, hold and late delay, the earliest
# early delay.
proc model_figure {arcs pin clock check load} {
    switch $check {
        setup {set type setup_rising; set tables {rise_constraint fall_constraint}; set pick max}
        hold {set type hold_rising; set tables {rise_constraint fall_constraint}; set pick max}
        late {set type rising_edge; set tables {cell_rise cell_fall}; set pick max}
        early {set type rising_edge; set tables {cell_rise cell_fall}; set pick min}
    }
    set found {}
    foreach table $tables {
        set key [list $pin $clock $type $table]
        if {[dict exists $arcs $key]} {
            lappend found [at_load {*}[dict get $arcs $key] $load]
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$found]
}

set format "%-6s %-9s %-16s %-6s %-8s %9s %9s %8s %9s  %s"
puts [format $format corner interface port check clock flat model diff slack result]
foreach {tsv model} $runs {
    set arcs [read_model $model]
    set corner ""
    set rows 0
    set file [open $tsv]
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            corner {
                set corner [lindex $fields 1]
            }
            latency {
                lassign $fields - clock group earliest mean latest count
                puts [format "%-6s latency %-9s %-8s earliest %s mean %s latest %s ps over %s clock pins" \
                    $corner $group $clock $earliest $mean $latest $count]
            }
            port {
                lassign $fields - interface pin check clock figure slack endpoint
                set value [model_figure $arcs $pin $clock $check $load]
                incr rows
                if {$value eq ""} {
                    puts [format $format $corner $interface $pin $check $clock $figure - - $slack "FAIL no arc in [file tail $model]"]
                    incr failures
                    continue
                }
                set difference [expr {$value - $figure}]
                set result ok
                if {abs($difference) > $tolerance} {
                    set result FAIL
                    incr failures
                }
                puts [format $format $corner $interface $pin $check $clock $figure [format %.3f $value] \
                    [format %+.3f $difference] $slack $result]
            }
        }
    }
    close $file
    if {$rows == 0} {
        puts "FAIL $tsv holds no port figures"
        incr failures
    }
}

if {$failures} {
    puts "handoff-compare: $failures port figures differ from the models by more than $tolerance ps"
    exit 1
}
puts "handoff-compare: every port figure within $tolerance ps of the models"
