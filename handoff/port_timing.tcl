foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] port_figures.tcl]

set corner $::env(HANDOFF_CORNER)
set output [open $::env(HANDOFF_PORT_TSV) w]
puts $output "corner\t$corner"

dict for {group delays} [insertion_delays] {
    puts $output [join [list latency {*}$group {*}$delays] "\t"]
}

# worst port of each interface
# Inputs are ranked by their own setup and hold slack, outputs by the slack
# of the side that the corner's model holds.
set interfaces {
    ingress {ing*}
    slot {slot*}
    count {cnt*}
    register {reg_*}
    scan {scan_in* scan_out*}
}
set output_side [expr {$corner eq "fast" ? "min" : "max"}]

proc worst_port {ports property} {
    set worst ""
    set worst_slack ""
    foreach port $ports {
        set slack [get_property $port $property]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst_slack} {
            set worst $port
            set worst_slack $slack
        }
    }
    return $worst
}

dict for {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }

    foreach {check property} {setup slack_max hold slack_min} {
        if {![llength $inputs]} break
        set port [worst_port $inputs $property]
        if {$port eq ""} {
            error "port timing: no timed $check path from the $interface inputs"
        }
        set worst ""
        foreach figure [input_figures $port] {
            lassign $figure clock kind rise_fall value slack endpoint
            if {$kind ne $check} continue
            if {$worst eq "" || $value > [lindex $worst 1]} {
                set worst [list $clock $value $slack $endpoint]
            }
        }
        if {$worst eq ""} {
            error "port timing: [get_full_name $port] reaches no $check check"
        }
        lassign $worst clock value slack endpoint
        puts $output [join [list port $interface [get_full_name $port] $check $clock $value $slack $endpoint] "\t"]
    }

    if {![llength $outputs]} continue
    set port [worst_port $outputs slack_$output_side]
    if {$port eq ""} {
        error "port timing: no timed path to the $interface outputs"
    }
    set worst ""
    foreach figure [output_figures $port $output_side] {
        lassign $figure clock rise_fall delay slack startpoint
        if {$worst eq "" || [tcl::mathfunc::$output_side $delay [lindex $worst 1]] == $delay} {
            set worst [list $clock $delay $slack $startpoint]
        }
    }
    if {$worst eq ""} {
        error "port timing: no clocked path to [get_full_name $port]"
    }
    lassign $worst clock delay slack startpoint
    set check [expr {$output_side eq "max" ? "late" : "early"}]
    puts $output [join [list port $interface [get_full_name $port] $check $clock $delay $slack $startpoint] "\t"]
}
close $output
puts "port timing: written to $::env(HANDOFF_PORT_TSV)"
