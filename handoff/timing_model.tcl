foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Before routing there is no SPEF, so the model is then built on placement
# estimates and serves only to try the script.
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    puts "timing model: no SPEF given, parasitics estimated from placement"
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

# internal hold
# Paths from the inputs have no driver here, and the model carries them as
# port checks, so only paths from registers and macros are read. Each group
# lists one path more than there are outputs, so that its worst internal path
# is among them.
set internal ""
foreach end [find_timing_paths -path_delay min -from [all_registers -clock_pins] -sort_by_slack \
        -group_path_count [expr {[llength [all_outputs]] + 1}] -endpoint_path_count 1] {
    if {![get_property [get_property $end endpoint] is_port]} {
        set internal $end
        break
    }
}
if {$internal eq ""} {
    error "timing model: no internal hold path"
}
puts [format "timing model: internal hold %.2f ps at %s from %s" [get_property $internal slack] \
    [get_full_name [get_property $internal endpoint]] [get_full_name [get_property $internal startpoint]]]

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_LIB_OUT)
set tool_model $::env(HANDOFF_TOOL_LIB)
write_timing_model -library_name wigton_pre_$corner -cell_name wigton_pre $tool_model

# flat figures
# The tool builds the model without the derates and port loads, so its arcs
# miss the block's own OCV. Each arc is set again from the flat timing at its
# port, with the input drivers of the constraints put back.
source $::env(HANDOFF_DRIVERS)
source [file join [file dirname [info script]] port_figures.tcl]

set clocks [lmap clock [all_clocks] {get_name $clock}]
set checks {}
set outputs {}
foreach port [all_inputs] {
    if {[get_name $port] in $clocks} continue
    foreach figure [input_figures $port] {
        lassign $figure clock check rise_fall value
        set key [list [get_full_name $port] $clock $check $rise_fall]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
        }
    }
}

# The fast model serves hold at the top level, so its clock-to-out delays
# are the early ones.
set side [expr {$corner eq "fast" ? "min" : "max"}]
foreach port [all_outputs] {
    foreach figure [output_figures $port $side] {
        lassign $figure clock rise_fall delay
        dict set outputs [list [get_full_name $port] $clock $rise_fall] $delay
    }
}

set tree {}
dict for {group delays} [insertion_delays] {
    lassign $group clock
    lassign $delays earliest mean latest
    foreach {type value function} [list min_clock_tree_path $earliest min max_clock_tree_path $latest max] {
        set key [list $clock $type]
        if {[dict exists $tree $key]} {
            set value [tcl::mathfunc::$function $value [dict get $tree $key]]
        }
        dict set tree $key $value
    }
}
puts "timing model: [dict size $checks] check figures, [dict size $outputs] output figures"

# rewrite
# Checks take the figure itself. Output tables are moved so that they give
# the flat delay at the constraints' load, and keep their slope.
proc interpolate {axis values load} {
    set last [expr {[llength $axis] - 1}]
    for {set index 0} {$index < $last - 1 && [lindex $axis $index+1] < $load} {incr index} {}
    set x0 [lindex $axis $index]
    set x1 [lindex $axis $index+1]
    set y0 [lindex $values $index]
    set y1 [lindex $values $index+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set load $::env(HANDOFF_LOAD)
set source [open $tool_model]
set target [open $output w]
set pin ""
set related ""
set type ""
set table ""
set axis {}
set replaced 0
set kept {}
set tree_shift 0.0
while {[gets $source line] >= 0} {
    if {[regexp {^\s+pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {[regexp {^\s+related_pin : "?([^";]+)"?;} $line -> related]} {
    } elseif {[regexp {^\s+timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s+(\w+)\((\w+)\) \{} $line -> table]} {
        set axis {}
    } elseif {[regexp {^\s+index_1\("([^"]+)"\);} $line -> numbers]} {
        set axis [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s+)values\("([^"]+)"\);} $line -> indent numbers]} {
        set values [split [string map {" " ""} $numbers] ,]
        set rise_fall [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
        set new ""
        switch -glob -- "$type $table" {
            "setup_rising *_constraint" -
            "hold_rising *_constraint" {
                set key [list $pin $related [string range $type 0 [string first _ $type]-1] $rise_fall]
                if {[dict exists $checks $key]} {
                    set new [list [dict get $checks $key]]
                }
            }
            "rising_edge cell_*" {
                set key [list $pin $related $rise_fall]
                if {[dict exists $outputs $key]} {
                    set shift [expr {[dict get $outputs $key] - [interpolate $axis $values $load]}]
                    set new [lmap value $values {expr {$value + $shift}}]
                }
            }
            "*_clock_tree_path cell_rise" {
                set key [list $pin $type]
                if {[dict exists $tree $key]} {
                    set tree_shift [expr {[dict get $tree $key] - [lindex $values 0]}]
                    set new [list [dict get $tree $key]]
                }
            }
            "*_clock_tree_path cell_fall" {
                set new [list [expr {[lindex $values 0] + $tree_shift}]]
            }
        }
        if {$new ne ""} {
            set line "${indent}values(\"[join [lmap value $new {format %.5f $value}] ,]\");"
            incr replaced
        } elseif {$type ne "rising_edge" || [string match cell_* $table]} {
            lappend kept "$pin $type $table"
        }
    }
    puts $target $line
}
close $source
close $target

# Reset inputs have no register check at the port, since the constraints
# bound them as a delay, so the tool's arcs stay as they are.
set unexpected [lsearch -all -inline -not -regexp $kept {^(rst_n|cfg_rst_n) setup_rising }]
puts "timing model: $replaced tables set from flat figures, [llength $kept] kept"
foreach entry $kept {
    puts "timing model: kept $entry"
}
if {[llength $unexpected]} {
    error "timing model: [llength $unexpected] arcs have no flat figure"
}
